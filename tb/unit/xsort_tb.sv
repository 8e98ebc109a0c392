// Self-checking testbench of the crossing sorter against a sort per row, openings first at equal x.
module xsort_tb;

    parameter int SLOTS = 32;

    // DUT SIGNALS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  xing_valid = '0;
    logic [1:0]  xing_ready;
    logic [23:0] xing_x = '0;
    logic [1:0]  xing_closing = '0;
    logic [17:0] xing_ap = '0;
    logic [1:0]  xing_parity = '0;
    logic [25:0] lane_bound = {13'd4096, 13'd4096};
    logic        fill_parity = 1'b0;
    logic [1:0]  ret_valid;
    logic        ret_ready = 1'b0;
    logic [23:0] ret_x;
    logic [1:0]  ret_closing;
    logic [17:0] ret_ap;
    logic [12:0] sort_head;
    logic        err_sorter_overflow;
    logic        busy;

    xsort #(.SORT_SLOTS(SLOTS)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .xing_valid(xing_valid),
        .xing_ready(xing_ready),
        .xing_x(xing_x),
        .xing_closing(xing_closing),
        .xing_ap(xing_ap),
        .xing_parity(xing_parity),
        .lane_bound(lane_bound),
        .fill_parity(fill_parity),
        .ret_valid(ret_valid),
        .ret_ready(ret_ready),
        .ret_x(ret_x),
        .ret_closing(ret_closing),
        .ret_ap(ret_ap),
        .sort_head(sort_head),
        .err_sorter_overflow(err_sorter_overflow),
        .busy(busy)
    );

    always #5 clk = ~clk;

    // STIMULUS MODEL
    // Fixed arrays with counters keep the model plain.
    localparam int ROWS = 600;
    localparam int MAXN = 64;

    typedef struct packed {
        int x;
        int closing;
        int ap;
        int order;    // arrival cycle times two plus lane
        int parity;
    } xing_t;

    xing_t row_xing [2][ROWS][MAXN];   // crossings per lane and row, in lane order
    int    row_count [2][ROWS];
    bit    expect_overflow [ROWS];
    xing_t sent [MAXN*2];              // the fill's row, in the order the sorter took them
    int    sent_count;
    xing_t next_sent [MAXN*2];         // the row after the fill's
    int    next_sent_count;
    xing_t held [MAXN*2];              // accepted and not yet retired
    int    held_count;
    xing_t retired [MAXN*2];
    int    retired_count;
    xing_t expected [MAXN*2];

    int lane_row [2];
    int lane_pos [2];
    int lane_last [2];
    int fill_row;
    int cycle;
    int errors;
    int forced;
    int overflow_rows;
    int stuck_run;
    int max_stuck_run;
    int idle_run;
    int max_idle_run;
    int ready_percent;
    int bubble_percent;

    function automatic int lane_bound_of(int l);
        if (lane_row[l] == fill_row && lane_pos[l] < row_count[l][fill_row]) begin
            return lane_last[l];
        end
        return 4096;
    endfunction

    // Row contents: mostly random, with runs of equal x, rows where both lanes meet on a few pixels, empty
    // rows, and some rows with every pad of one bank right of the other bank's crossings, more than the
    // slots hold.
    task automatic build_rows();
        for (int r = 0; r < ROWS; r++) begin
            int kind;
            kind = $urandom_range(0, 9);
            expect_overflow[r] = 1'b0;
            for (int l = 0; l < 2; l++) begin
                int n;
                n = $urandom_range(0, SLOTS / 2 - 2);
                if (kind == 0) n = 0;
                for (int k = 0; k < n; k++) begin
                    if (kind == 2) begin
                        row_xing[l][r][k].x = 1000 + 8 * $urandom_range(0, 3);
                    end else begin
                        row_xing[l][r][k].x = (kind == 1 && k > 0) ? row_xing[l][r][k-1].x : $urandom_range(0, 4095);
                    end
                    row_xing[l][r][k].closing = $urandom_range(0, 1);
                    row_xing[l][r][k].ap = $urandom_range(1, 511);
                end
                for (int i = 1; i < n; i++) begin
                    for (int j = i; j > 0 && row_xing[l][r][j].x < row_xing[l][r][j-1].x; j--) begin
                        xing_t t;
                        t = row_xing[l][r][j];
                        row_xing[l][r][j] = row_xing[l][r][j-1];
                        row_xing[l][r][j-1] = t;
                    end
                end
                row_count[l][r] = n;
            end
            if (kind == 9 && r % 5 == 0) begin
                row_count[0][r] = SLOTS + 8;
                for (int k = 0; k < SLOTS + 8; k++) begin
                    row_xing[0][r][k].x = 2048 + 30 * k;
                    row_xing[0][r][k].closing = k % 2;
                    row_xing[0][r][k].ap = 1 + k;
                end
                row_count[1][r] = 8;
                for (int k = 0; k < 8; k++) begin
                    row_xing[1][r][k].x = 100 + 200 * k;
                    row_xing[1][r][k].closing = k % 2;
                    row_xing[1][r][k].ap = 100 + k;
                end
            end
            // More crossings on one pixel than the slots hold, which only a forced retirement can pass.
            if (kind == 9 && r % 5 == 1) begin
                row_count[0][r] = 8;
                for (int k = 0; k < 8; k++) begin
                    row_xing[0][r][k].x = 2048 + 30 * k;
                    row_xing[0][r][k].closing = k % 2;
                    row_xing[0][r][k].ap = 1 + k;
                end
                row_count[1][r] = SLOTS + 4;
                for (int k = 0; k < SLOTS + 4; k++) begin
                    row_xing[1][r][k].x = 100;
                    row_xing[1][r][k].closing = k % 2;
                    row_xing[1][r][k].ap = 100 + k;
                end
                expect_overflow[r] = 1'b1;
            end
        end
    endtask

    function automatic bit lane_has(int l);
        return lane_row[l] < ROWS
            && lane_row[l] <= fill_row + 1
            && lane_pos[l] < row_count[l][lane_row[l]];
    endfunction

    // The sorter must give the sort by x, openings ahead of closings at equal x, and otherwise the order in
    // which it took the crossings.
    task automatic check_row(int r);
        if (sent_count != retired_count) begin
            $display("ERROR row %0d: %0d crossings retired, %0d sent", r, retired_count, sent_count);
            errors++;
            return;
        end
        if (expect_overflow[r]) begin
            overflow_rows++;
            return;
        end
        for (int i = 0; i < sent_count; i++) expected[i] = sent[i];
        for (int i = 1; i < sent_count; i++) begin
            for (int j = i; j > 0 && (expected[j].x < expected[j-1].x
                                      || (expected[j].x == expected[j-1].x
                                          && expected[j].closing < expected[j-1].closing)
                                      || (expected[j].x == expected[j-1].x
                                          && expected[j].closing == expected[j-1].closing
                                          && expected[j].order < expected[j-1].order)); j--) begin
                xing_t t;
                t = expected[j];
                expected[j] = expected[j-1];
                expected[j-1] = t;
            end
        end
        for (int i = 0; i < sent_count; i++) begin
            if (expected[i].x != retired[i].x || expected[i].closing != retired[i].closing
                || expected[i].ap != retired[i].ap) begin
                $display("ERROR row %0d position %0d: got x %0d ap %0d, expected x %0d ap %0d", r, i,
                         retired[i].x, retired[i].ap, expected[i].x, expected[i].ap);
                errors++;
                return;
            end
        end
    endtask

    // CYCLE MODEL
    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;

            // head of the fill's row
            begin
                int head;
                head = 4096;
                for (int i = 0; i < held_count; i++) begin
                    if (held[i].parity == (fill_row & 1) && held[i].x < head) head = held[i].x;
                end
                if (sort_head != 13'(head)) begin
                    $display("ERROR cycle %0d: sort_head %0d, expected %0d", cycle, sort_head, head);
                    errors++;
                end
            end

            // retirement
            if (ret_valid[1] && !ret_valid[0]) begin
                $display("ERROR cycle %0d: ret_valid[1] without ret_valid[0]", cycle);
                errors++;
            end
            for (int k = 0; k < 2; k++) begin
                if (ret_valid[k] && ret_ready) begin
                    xing_t c;
                    int found;
                    found = -1;
                    c.x = int'(ret_x[12*k +: 12]);
                    c.closing = int'(ret_closing[k]);
                    c.ap = int'(ret_ap[9*k +: 9]);
                    c.order = 0;
                    c.parity = fill_row & 1;
                    if (!err_sorter_overflow && (c.x >= lane_bound_of(0) || c.x >= lane_bound_of(1))) begin
                        $display("ERROR cycle %0d: x %0d retired at bounds %0d %0d", cycle, c.x,
                                 lane_bound_of(0), lane_bound_of(1));
                        errors++;
                    end
                    for (int i = 0; i < held_count; i++) begin
                        if (found < 0 && held[i].x == c.x && held[i].ap == c.ap
                            && held[i].parity == c.parity) found = i;
                    end
                    if (found < 0) begin
                        $display("ERROR cycle %0d: retired x %0d ap %0d was never held", cycle, c.x, c.ap);
                        errors++;
                    end else begin
                        for (int i = found; i < held_count - 1; i++) held[i] = held[i+1];
                        held_count--;
                    end
                    retired[retired_count] = c;
                    retired_count++;
                end
            end

            // insertion
            for (int l = 0; l < 2; l++) begin
                if (xing_valid[l] && xing_ready[l]) begin
                    xing_t c;
                    c = row_xing[l][lane_row[l]][lane_pos[l]];
                    c.order = cycle * 2 + l;
                    c.parity = lane_row[l] & 1;
                    if (lane_row[l] == fill_row) begin
                        sent[sent_count] = c;
                        sent_count++;
                    end else begin
                        next_sent[next_sent_count] = c;
                        next_sent_count++;
                    end
                    held[held_count] = c;
                    held_count++;
                    lane_last[l] = c.x;
                    lane_pos[l]++;
                end
            end

            // no-hang watch
            if (busy && !(|(ret_valid & {2{ret_ready}})) && !(|(xing_valid & xing_ready))) begin
                idle_run++;
            end else begin
                idle_run = 0;
            end
            if (idle_run > max_idle_run) max_idle_run = idle_run;
            if (idle_run == 200) begin
                $display("ERROR cycle %0d: sorter holds crossings and nothing moves", cycle);
                errors++;
            end
            if (dut.slot_valid[SLOTS-1] && !(|(ret_valid & {2{ret_ready}}))) begin
                stuck_run++;
            end else begin
                stuck_run = 0;
            end
            if (stuck_run > max_stuck_run) max_stuck_run = stuck_run;
            if (stuck_run > 64 + 10 * (100 - ready_percent)) begin
                $display("ERROR cycle %0d: full sorter held for %0d cycles", cycle, stuck_run);
                errors++;
            end
            if (err_sorter_overflow) forced++;

            // the fill ends its row when nothing of it is left anywhere
            if (fill_row < ROWS && lane_bound_of(0) == 4096 && lane_bound_of(1) == 4096
                && sort_head == 13'd4096 && ret_valid == 2'b00 && cycle > 2) begin
                check_row(fill_row);
                retired_count = 0;
                for (int i = 0; i < next_sent_count; i++) sent[i] = next_sent[i];
                sent_count = next_sent_count;
                next_sent_count = 0;
                fill_row++;
                fill_parity <= fill_row[0];
            end

            // lanes move to their next row, at most one ahead of the fill
            for (int l = 0; l < 2; l++) begin
                while (lane_row[l] < ROWS && lane_row[l] <= fill_row
                       && lane_pos[l] >= row_count[l][lane_row[l]]) begin
                    lane_row[l]++;
                    lane_pos[l] = 0;
                    lane_last[l] = 0;
                end
            end

            // drive the next cycle
            for (int l = 0; l < 2; l++) begin
                if (!(xing_valid[l] && !xing_ready[l])) begin
                    if (lane_has(l) && $urandom_range(0, 99) >= bubble_percent) begin
                        xing_t c;
                        c = row_xing[l][lane_row[l]][lane_pos[l]];
                        xing_valid[l] <= 1'b1;
                        xing_x[12*l +: 12] <= 12'(c.x);
                        xing_closing[l] <= 1'(c.closing);
                        xing_ap[9*l +: 9] <= 9'(c.ap);
                        xing_parity[l] <= 1'(lane_row[l]);
                    end else begin
                        xing_valid[l] <= 1'b0;
                    end
                end
            end
            ret_ready <= ($urandom_range(0, 99) < ready_percent);
            lane_bound <= {13'(lane_bound_of(1)), 13'(lane_bound_of(0))};
        end
    end

    // SVA-style watch on the handshake
    always @(posedge clk) begin
        if (rst_n && $past(rst_n) && $past(ret_valid[0]) && !$past(ret_ready) && !ret_valid[0]) begin
            $display("ERROR cycle %0d: ret_valid[0] dropped before it was taken", cycle);
            errors++;
        end
    end

    initial begin
        build_rows();
        ready_percent = 80;
        bubble_percent = 20;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        fork
            begin
                while (fill_row < ROWS) begin
                    @(posedge clk);
                    if (cycle == 60000) begin
                        ready_percent = 100;
                        bubble_percent = 0;
                    end
                end
            end
            begin
                repeat (400000) @(posedge clk);
                $display("ERROR timeout at fill row %0d", fill_row);
                errors++;
            end
        join_any
        $display("xsort_tb SLOTS=%0d rows %0d cycles %0d forced %0d in %0d stuck rows, longest full hold %0d, longest idle %0d",
                 SLOTS, fill_row, cycle, forced, overflow_rows, max_stuck_run, max_idle_run);
        if (overflow_rows > 0 && forced == 0) begin
            $display("ERROR no forced retirement in a stuck row");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
