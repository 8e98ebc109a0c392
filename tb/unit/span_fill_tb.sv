// Self-checking testbench of the geometry path (edge_step, xsort, span_fill) against a model of the
// expected aperture map, with a throughput phase.
module span_fill_tb;

    parameter int SLOTS = 32;

    // DUT SIGNALS
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        edge_wr_valid = 1'b0;
    logic [8:0]  edge_wr_index = '0;
    logic [63:0] edge_wr_data = '0;
    logic        edge_wr_ready;
    logic        band_valid = 1'b0;
    logic [9:0]  band_rows_m1 = '0;
    logic [9:0]  band_records = '0;
    logic        band_ready;
    logic        band_active;
    logic [1:0]  xing_valid;
    logic [1:0]  xing_ready;
    logic [23:0] xing_x;
    logic [1:0]  xing_closing;
    logic [17:0] xing_ap;
    logic [1:0]  xing_parity;
    logic [25:0] lane_bound;
    logic [1:0]  ret_valid;
    logic        ret_ready;
    logic [23:0] ret_x;
    logic [1:0]  ret_closing;
    logic [17:0] ret_ap;
    logic [12:0] sort_head;
    logic        fill_parity;
    logic        fill_row_done;
    logic        map_valid;
    logic        map_two;
    logic        map_ready = 1'b0;
    logic        map_pop_two;
    logic        map_four;
    logic        map_pop_four;
    logic        four_on = 1'b0;
    logic        map_next_flat;
    logic        two_on = 1'b0;
    logic [71:0] map_data;
    logic        err_sorter_overflow;
    logic        err_late_crossing;
    logic [2:0]  busy;

    edge_step u_edge_step (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .edge_wr_valid(edge_wr_valid), .edge_wr_index(edge_wr_index), .edge_wr_data(edge_wr_data),
        .edge_wr_ready(edge_wr_ready),
        .band_valid(band_valid), .band_rows_m1(band_rows_m1), .band_records(band_records),
        .band_ready(band_ready), .band_active(band_active),
        .xing_valid(xing_valid), .xing_ready(xing_ready), .xing_x(xing_x), .xing_closing(xing_closing),
        .xing_ap(xing_ap), .xing_parity(xing_parity), .lane_bound(lane_bound),
        .fill_parity(fill_parity), .fill_row_done(fill_row_done), .busy(busy[0])
    );

    xsort #(.SORT_SLOTS(SLOTS)) u_xsort (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .xing_valid(xing_valid), .xing_ready(xing_ready), .xing_x(xing_x), .xing_closing(xing_closing),
        .xing_ap(xing_ap), .xing_parity(xing_parity), .lane_bound(lane_bound), .fill_parity(fill_parity),
        .ret_valid(ret_valid), .ret_ready(ret_ready), .ret_x(ret_x), .ret_closing(ret_closing),
        .ret_ap(ret_ap), .sort_head(sort_head), .err_sorter_overflow(err_sorter_overflow), .busy(busy[1])
    );

    span_fill u_span_fill (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .band_active(band_active),
        .ret_valid(ret_valid), .ret_ready(ret_ready), .ret_x(ret_x), .ret_closing(ret_closing),
        .ret_ap(ret_ap), .sort_head(sort_head), .lane_bound(lane_bound), .fill_parity(fill_parity),
        .fill_row_done(fill_row_done), .map_valid(map_valid), .map_two(map_two), .map_four(map_four),
        .map_ready(map_ready), .map_pop_two(map_pop_two), .map_pop_four(map_pop_four), .map_next_flat(map_next_flat), .map_data(map_data),
        .err_late_crossing(err_late_crossing), .busy(busy[2])
    );

    always #5 clk = ~clk;

    // BANDS
    // In the random bands bank 0 edges sit on even pixels and bank 1 edges on odd ones, and every slope is
    // a whole number of pixel pairs, so the two banks never meet on one pixel. The web bands put every
    // opening in bank 0 and every closing in bank 1 on the pixel of the next opening, so each web pixel
    // takes one crossing from each lane in whatever order the lanes deliver.
    localparam int BANDS = 12;
    localparam int MAX_ROWS = 600;

    int band_rows [BANDS];
    int band_count [BANDS];
    int band_dense [BANDS];
    logic [63:0] records [BANDS][512];
    logic [8:0]  expected [MAX_ROWS][4096];
    int total_rows;

    int cycle;
    int errors;
    int words;
    int pairs;
    int fours;
    int flats;
    int late_count;
    int overflow_count;
    int rows_seen;
    int throughput_from;
    int gap_cycles;
    int first_word_cycle;
    int last_word_cycle;
    int row_start_cycle;
    int max_row_cycles;
    int throughput_rows;
    int throughput_cycles;
    int ready_percent;

    function automatic logic [63:0] make_record(int px, int slope_pairs, int first, int last, int closing, int ap);
        logic [63:0] r;
        r = '0;
        r[19:0] = 20'(px * 256 + 37);
        r[33:20] = 14'(slope_pairs * 512);
        r[43:34] = 10'(first);
        r[53:44] = 10'(last);
        r[54] = 1'(closing);
        r[63:55] = 9'(ap);
        return r;
    endfunction

    // Random edges, rows of abutting apertures with webs (128 openings a row, half of them closing on the
    // pixel where the next one opens), clusters of seven crossings in one group, or webs across the banks.
    task automatic build_band(int b);
        int rows;
        int n;
        int per_bank [2];
        int px_list [256];
        int web_slope;
        rows = (b == 0) ? 3 : $urandom_range(1, 8);
        band_dense[b] = (b % 3 == 2) ? 1 : ((b % 4 == 3) ? 2 : ((b == 1 || b == 9) ? 3 : 0));
        if (band_dense[b] == 3) begin
            n = 256;
        end else if (band_dense[b] == 1) begin
            n = 512;
        end else if (band_dense[b] == 2) begin
            n = 240;
        end else begin
            n = (b == 4) ? 0 : $urandom_range(1, 512);
        end
        band_rows[b] = rows;
        band_count[b] = n;
        per_bank[0] = (n + 1) / 2;
        per_bank[1] = n / 2;
        web_slope = $urandom_range(0, 6) - 3;
        for (int bank = 0; bank < 2; bank++) begin
            int slope;
            slope = $urandom_range(0, 6) - 3;
            if (band_dense[b] == 3) begin
                // aperture k opens in bank 0 and closes in bank 1 where aperture k + 1 opens
                for (int k = 0; k < per_bank[bank]; k++) begin
                    records[b][2*k+bank] = make_record(64 + 20 * (k + bank), web_slope, 0, rows - 1, bank,
                                                       1 + (k % 511));
                end
            end else if (band_dense[b] == 2) begin
                // clusters of seven crossings in one group, four from bank 0 and three from bank 1
                for (int k = 0; k < per_bank[bank]; k++) begin
                    int cluster;
                    int member;
                    cluster = k / (4 - bank);
                    member = k % (4 - bank);
                    records[b][2*k+bank] = make_record(96 + 96 * cluster + 2 * member + bank, slope, 0, rows - 1,
                                                       (member + bank) % 2, 1 + ((k * 13 + bank) % 511));
                end
            end else if (band_dense[b] == 1) begin
                // 64 apertures per bank, 24 pixels apart, each 12 or 16 pixels wide
                for (int a = 0; a < 128; a++) begin
                    int base;
                    base = 80 + 48 * (a / 2) + 24 * (a % 2) + bank;
                    px_list[2*a] = base;
                    px_list[2*a+1] = base + ((a % 3 == 0) ? 24 : 12);
                end
                for (int k = 0; k < per_bank[bank]; k++) begin
                    int a;
                    a = k / 2;
                    records[b][2*k+bank] = make_record(px_list[k], slope, 0, rows - 1, k % 2,
                                                       1 + ((a * 7 + bank * 100) % 511));
                end
            end else begin
                for (int k = 0; k < per_bank[bank]; k++) begin
                    px_list[k] = 2 * $urandom_range(40, 1990) + bank;
                end
                for (int i = 1; i < per_bank[bank]; i++) begin
                    for (int j = i; j > 0 && px_list[j] < px_list[j-1]; j--) begin
                        int t;
                        t = px_list[j];
                        px_list[j] = px_list[j-1];
                        px_list[j-1] = t;
                    end
                end
                // some equal pairs, closing then opening, for webs inside a bank
                for (int k = 1; k < per_bank[bank]; k += 7) begin
                    px_list[k] = px_list[k-1];
                end
                for (int k = 0; k < per_bank[bank]; k++) begin
                    int first;
                    int last;
                    int closing;
                    first = $urandom_range(0, rows - 1);
                    last = $urandom_range(first, rows - 1);
                    if ($urandom_range(0, 3) == 0) begin
                        first = 0;
                        last = rows - 1;
                    end
                    closing = (k % 7 == 0) ? 1 : ((k % 7 == 1) ? 0 : $urandom_range(0, 1));
                    records[b][2*k+bank] = make_record(px_list[k], slope, first, last, closing,
                                                       $urandom_range(1, 511));
                end
            end
        end
    endtask

    // The model steps a copy of the records and applies the crossings of every row in pixel order.
    task automatic build_expected();
        total_rows = 0;
        for (int b = 0; b < BANDS; b++) begin
            logic [63:0] work [512];
            for (int i = 0; i < band_count[b]; i++) work[i] = records[b][i];
            for (int y = 0; y < band_rows[b]; y++) begin
                int cross_px [512];
                int cross_closing [512];
                int cross_ap [512];
                int cross_count;
                int count;
                int ap;
                int next;
                cross_count = 0;
                for (int bank = 0; bank < 2; bank++) begin
                    for (int i = bank; i < band_count[b]; i += 2) begin
                        int first;
                        int last;
                        first = int'(work[i][43:34]);
                        last = int'(work[i][53:44]);
                        if (first <= y && y <= last) begin
                            int stepped;
                            cross_px[cross_count] = int'(work[i][19:8]);
                            cross_closing[cross_count] = int'(work[i][54]);
                            cross_ap[cross_count] = int'(work[i][63:55]);
                            cross_count++;
                            stepped = int'(work[i][19:0]) + int'($signed(work[i][33:20]));
                            if (stepped < 0) stepped = 0;
                            if (stepped > 20'hFFFFF) stepped = 20'hFFFFF;
                            work[i][19:0] = 20'(stepped);
                        end
                    end
                end
                // by pixel, openings ahead of closings within a pixel
                for (int i = 1; i < cross_count; i++) begin
                    for (int j = i; j > 0 && (cross_px[j] < cross_px[j-1]
                                              || (cross_px[j] == cross_px[j-1]
                                                  && cross_closing[j] < cross_closing[j-1])); j--) begin
                        int t;
                        t = cross_px[j]; cross_px[j] = cross_px[j-1]; cross_px[j-1] = t;
                        t = cross_closing[j]; cross_closing[j] = cross_closing[j-1]; cross_closing[j-1] = t;
                        t = cross_ap[j]; cross_ap[j] = cross_ap[j-1]; cross_ap[j-1] = t;
                    end
                end
                count = 0;
                ap = 0;
                next = 0;
                for (int p = 0; p < 4096; p++) begin
                    bit zero_here;
                    zero_here = 1'b0;
                    while (next < cross_count && cross_px[next] == p) begin
                        if (cross_closing[next] == 0) begin
                            if (count < 15) count++;
                            ap = cross_ap[next];
                        end else begin
                            if (count > 0) count--;
                            if (count == 0) ap = 0;
                        end
                        if (count == 0) zero_here = 1'b1;
                        next++;
                    end
                    expected[total_rows][p] = (zero_here || count == 0) ? 9'd0 : 9'(ap);
                end
                total_rows++;
            end
        end
    endtask

    // LOADS AND BAND STARTS
    initial begin
        for (int b = 0; b < BANDS; b++) build_band(b);
        build_expected();
        ready_percent = 85;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        // Drive on the falling edge and look at ready just after it, so the transfer is the next rising edge.
        for (int b = 0; b < BANDS; b++) begin
            for (int i = 0; i < band_count[b]; i++) begin
                @(negedge clk);
                edge_wr_valid = 1'b1;
                edge_wr_index = 9'(i);
                edge_wr_data = records[b][i];
                #1;
                while (!edge_wr_ready) begin
                    @(negedge clk);
                    #1;
                end
                @(posedge clk);
            end
            @(negedge clk);
            edge_wr_valid = 1'b0;
            // one band ends with nothing pending, so the next one starts from idle
            if (b == 6) begin
                while (band_active) @(negedge clk);
                repeat (20) @(negedge clk);
            end
            band_valid = 1'b1;
            band_rows_m1 = 10'(band_rows[b] - 1);
            band_records = 10'(band_count[b]);
            #1;
            while (!band_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            @(negedge clk);
            band_valid = 1'b0;
        end
    end

    // MAP CHECK
    // Before the throughput phase the reader takes two or four words at random, as run_cut does for a pair or four
    // unlit groups, never the last groups of a row with the first of the next. The words after the first have no
    // port, so they are read inside the FIFO.
    assign map_pop_four = four_on && map_four && (words % 512 <= 508);
    assign map_pop_two = two_on && map_two && (words % 512 != 511) && !map_pop_four;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;
            if (err_late_crossing) late_count++;
            if (err_sorter_overflow) overflow_count++;
            if (map_valid && map_ready) begin
                int row;
                int group;
                row = words / 512;
                group = words % 512;
                if (group == 0) begin
                    if (row >= throughput_from && row > 0 && cycle - row_start_cycle > max_row_cycles) begin
                        max_row_cycles = cycle - row_start_cycle;
                    end
                    if (row > throughput_from) begin
                        throughput_rows++;
                        throughput_cycles += cycle - row_start_cycle;
                    end
                    row_start_cycle = cycle;
                end
                if (words == 0) first_word_cycle = cycle;
                last_word_cycle = cycle;
                if (row >= total_rows) begin
                    $display("ERROR cycle %0d: map word beyond the last row", cycle);
                    errors++;
                end else begin
                    for (int i = 0; i < 8; i++) begin
                        if (map_data[9*i +: 9] !== expected[row][8*group+i] && errors < 20) begin
                            $display("ERROR row %0d pixel %0d: map %0d, expected %0d", row, 8*group+i,
                                     map_data[9*i +: 9], expected[row][8*group+i]);
                            errors++;
                        end
                        if (map_pop_two && errors < 20
                            && u_span_fill.map_word[u_span_fill.read_ptr + 4'd1][9*i +: 9] !== expected[row][8*group+8+i]) begin
                            $display("ERROR row %0d pixel %0d: second map word %0d, expected %0d", row, 8*group+8+i,
                                     u_span_fill.map_word[u_span_fill.read_ptr + 4'd1][9*i +: 9],
                                     expected[row][8*group+8+i]);
                            errors++;
                        end
                        for (int k = 1; k < 4; k++) begin
                            if (map_pop_four && errors < 20 && u_span_fill.map_word[u_span_fill.read_ptr + 4'(k)][9*i +: 9]
                                                               !== expected[row][8*(group+k)+i]) begin
                                $display("ERROR row %0d pixel %0d: map word %0d of four %0d, expected %0d", row,
                                         8*(group+k)+i, k, u_span_fill.map_word[u_span_fill.read_ptr + 4'(k)][9*i +: 9],
                                         expected[row][8*(group+k)+i]);
                                errors++;
                            end
                        end
                    end
                end
                // A flat second word carries this word's last pixel throughout.
                if (map_two && map_next_flat && group < 511 && row < total_rows) begin
                    flats++;
                    for (int i = 0; i < 8; i++) begin
                        if (expected[row][8*group+8+i] !== expected[row][8*group+7] && errors < 20) begin
                            $display("ERROR row %0d group %0d: flagged flat, pixel %0d is %0d after %0d", row,
                                     group + 1, 8*group+8+i, expected[row][8*group+8+i], expected[row][8*group+7]);
                            errors++;
                        end
                    end
                end
                words += map_pop_four ? 4 : map_pop_two ? 2 : 1;
                pairs += map_pop_two;
                fours += map_pop_four;
            end
            // Empty cycles count only while the fill has a further row in hand, so a band started late by
            // the loader is not charged to the fill.
            if (!map_valid && words > 512 * throughput_from && words < 512 * total_rows
                && (u_edge_step.pend_valid || u_edge_step.fill_row != u_edge_step.cur_rows_m1)) begin
                gap_cycles++;
            end
            map_ready <= ($urandom_range(0, 99) < ready_percent);
            two_on <= (ready_percent < 100) && ($urandom_range(0, 99) < 40);
            four_on <= (ready_percent < 100) && ($urandom_range(0, 99) < 20);
        end
    end

    initial begin
        throughput_from = 1 << 30;
        fork
            begin
                while (words < 512 * total_rows) begin
                    @(posedge clk);
                    // from the second band on, take a word every cycle and count the cycles without one
                    if (words == 512 * band_rows[0] && throughput_from > total_rows) begin
                        ready_percent = 100;
                        throughput_from = band_rows[0] + 1;
                    end
                end
                repeat (50) @(posedge clk);
            end
            begin
                repeat (2000000) @(posedge clk);
                $display("ERROR timeout after %0d map words", words);
                errors++;
            end
        join_any
        if (map_valid || busy != 3'b000 || band_active) begin
            $display("ERROR geometry path not idle at the end (busy %b)", busy);
            errors++;
        end
        if (flats < 1000) begin
            $display("ERROR only %0d map words flagged flat", flats);
            errors++;
        end
        if (late_count != 0 || overflow_count != 0) begin
            $display("ERROR %0d late crossings and %0d sorter overflows on legal bands", late_count,
                     overflow_count);
            errors++;
        end
        if (fours < 100) begin
            $display("ERROR only %0d pops of four", fours);
            errors++;
        end
        $display("span_fill_tb SLOTS=%0d rows %0d words %0d, throughput phase %0d rows in %0d cycles, longest row %0d cycles, %0d empty map cycles, %0d pops of two, %0d pops of four, %0d flat words seen",
                 SLOTS, total_rows, words, throughput_rows, throughput_cycles, max_row_cycles, gap_cycles, pairs, fours, flats);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
