// Unit testbench of the pixel path from the pins through pix_rx, pix_fifo, group_fifo and run_cut.
`timescale 1ps/1ps

module pix_fifo_tb #(
    parameter int PIX_DEPTH = 8,
    parameter int GROUP_DEPTH = 59,
    parameter int PIX_HALF_PS = 6250    // 4347 runs clk_pix at the core's period
);

    logic        clk_pix = 1'b0;
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_pix_n = 1'b0;
    logic        rst_core_late_n = 1'b0;   // rst_core_n as it reaches the clk_pix synchronizer
    logic        rst_pix_late_n = 1'b0;    // rst_pix_n as it reaches the clk_core synchronizer
    logic        rst_path_core_n;
    logic        rst_path_pix_n;
    logic        pix_valid = 1'b0;
    logic        pix_sof = 1'b0;
    logic        pix_sol = 1'b0;
    logic [63:0] pix_data = 64'd0;
    logic        fifo_push;
    logic [66:0] fifo_push_data;
    logic        fifo_full;
    logic        fifo_valid;
    logic        fifo_pop;
    logic [66:0] fifo_pop_data;
    logic        fifo_busy;
    logic        group_valid;
    logic        group_pair;
    logic        group_pop;
    logic        group_pop_two;
    logic        group_pop_four;
    logic        group_second_lit;
    logic        group_four;
    logic [10:0] group_word;
    logic        group_busy;
    logic        map_on = 1'b1;
    logic        map_ready;
    logic        reload;
    logic        row_done;        // run_cut takes a row's last group
    logic        reload_clear;
    logic        err_fifo_overflow;
    logic        err_row_length;
    logic        err_late_band;
    logic        run_valid;
    logic        run_busy;
    logic [15:0] sts_row;

    // At the sensor's rate the pixel clock period is not a multiple of the core period, so the phase sweeps. At the
    // core's period the phase stays where +pix_offset_ps puts the first clk_pix edge.
    int pix_offset_ps = 0;

    initial begin
        void'($value$plusargs("pix_offset_ps=%d", pix_offset_ps));
        #(pix_offset_ps);
        forever #(PIX_HALF_PS) clk_pix = ~clk_pix;
    end

    always #4347 clk_core = ~clk_core;

    // RESETS
    // Each pin reaches the other clock's synchronizer up to the port's 8 ns bound after its own domain's
    // flops. A change that lands in the window just before that clock's edge may resolve one edge late,
    // which the bench gives it by moving the change past the edge. Half the changes are placed in that
    // window.
    localparam int CORE_PERIOD_PS = 8694;
    localparam int PIX_PERIOD_PS = 2 * PIX_HALF_PS;
    localparam int PIN_BOUND_PS = 8000;
    localparam int WINDOW_PS = 300;

    int late_changes = 0;

    // Delay from the pin to the synchronizer's view of it, for a clock with rising edges at
    // first_edge + k * period.
    function automatic int crossing_delay(int period, int first_edge);
        longint now;
        longint edge_after;
        int     delay;
        now = longint'($time);
        delay = $urandom_range(0, PIN_BOUND_PS);
        if ($urandom_range(0, 1) == 0) begin
            // the last edge whose window a change within the bound can reach
            edge_after = first_edge + period * ((now + PIN_BOUND_PS + WINDOW_PS - first_edge + period) / period - 1);
            delay = int'(edge_after - now) - $urandom_range(1, WINDOW_PS);
            if (delay > PIN_BOUND_PS) delay = PIN_BOUND_PS;
            if (delay < 0) delay = 0;
        end
        edge_after = first_edge + period * ((now + delay - first_edge + period) / period);
        if (edge_after - (now + delay) < WINDOW_PS && $urandom_range(0, 1) == 0) begin
            late_changes++;
            delay = int'(edge_after - now) + 1;
        end
        return delay;
    endfunction

    always @(rst_core_n) rst_core_late_n <= #(crossing_delay(PIX_PERIOD_PS, pix_offset_ps + PIX_HALF_PS)) rst_core_n;
    always @(rst_pix_n) rst_pix_late_n <= #(crossing_delay(CORE_PERIOD_PS, CORE_PERIOD_PS / 2)) rst_pix_n;

    rst_sync u_rst_path_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .rst_other_n(rst_pix_late_n),
        .test_mode(1'b0),
        .rst_out_n(rst_path_core_n)
    );

    rst_sync u_rst_path_pix (
        .clk(clk_pix),
        .rst_in_n(rst_pix_n),
        .rst_other_n(rst_core_late_n),
        .test_mode(1'b0),
        .rst_out_n(rst_path_pix_n)
    );

    pix_rx u_pix_rx (
        .clk(clk_pix),
        .rst_n(rst_path_pix_n),
        .pix_valid(pix_valid),
        .pix_sof(pix_sof),
        .pix_sol(pix_sol),
        .pix_data(pix_data),
        .fifo_push(fifo_push),
        .fifo_push_data(fifo_push_data),
        .fifo_full(fifo_full)
    );

    pix_fifo #(
        .DEPTH(PIX_DEPTH)
    ) u_pix_fifo (
        .wr_clk(clk_pix),
        .wr_rst_n(rst_path_pix_n),
        .push(fifo_push),
        .push_data(fifo_push_data),
        .full(fifo_full),
        .rd_clk(clk_core),
        .rd_rst_n(rst_path_core_n),
        .test_mode(1'b0),
        .valid(fifo_valid),
        .pop(fifo_pop),
        .pop_data(fifo_pop_data),
        .busy(fifo_busy)
    );

    group_fifo #(
        .GROUP_DEPTH(GROUP_DEPTH)
    ) u_group_fifo (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(1'b0),
        .threshold(8'h80),
        .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop),
        .fifo_data(fifo_pop_data),
        .head_valid(group_valid),
        .head_pair(group_pair),
        .head_pop(group_pop),
        .head_pop_two(group_pop_two),
        .head_pop_four(group_pop_four),
        .head_word(group_word),
        .head_second_lit(group_second_lit),
        .head_four(group_four),
        .busy(group_busy)
    );

    run_cut u_run_cut (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(1'b0),
        .reload(reload),
        .band_active(1'b1),
        .group_valid(group_valid),
        .group_pair(group_pair),
        .group_second_lit(group_second_lit),
        .group_four(group_four),
        .group_pop(group_pop),
        .group_pop_two(group_pop_two),
        .group_pop_four(group_pop_four),
        .group_word(group_word),
        .map_valid(map_on),
        .map_two(map_on),
        .map_four(map_on),
        .map_next_flat(1'b1),
        .map_ready(map_ready),
        .map_pop_two(),
        .map_pop_four(),
        .map_data(72'd0),
        .run_valid(run_valid),
        .run_ready(1'b1),
        .run_eol(),
        .run_open(),
        .run_frame_start(),
        .run_y(),
        .run_start(),
        .run_end(),
        .run_xsum(),
        .run_ysum(),
        .run_overlap(),
        .run_ap1(),
        .run_ap2(),
        .run_third(),
        .scan_valid(),
        .scan_x(),
        .reload_clear(reload_clear),
        .err_fifo_overflow(err_fifo_overflow),
        .err_row_length(err_row_length),
        .err_late_band(err_late_band),
        .busy(run_busy)
    );

    // REGS STAND-IN
    // sts_row now waits for the labeler, so the stand-in counts run_cut's take of the row's last group, which was
    // the row_done port before the row update moved to the labeler.
    assign row_done = u_run_cut.last_take;

    always_ff @(posedge clk_core or negedge rst_path_core_n) begin
        if (!rst_path_core_n) begin
            reload <= 1'b1;
            sts_row <= 16'd0;
        end else begin
            if (err_late_band) begin
                reload <= 1'b1;
            end else if (reload_clear) begin
                reload <= 1'b0;
            end
            if (row_done) begin
                sts_row <= sts_row + 16'd1;
            end
        end
    end

    // WORD CHECK
    // Every word pushed must be popped unchanged and in order. A write-side reset leaves the words not yet
    // read in before_reset, where the read side may still take them until its own reset, and a read-side
    // reset or release drops them. A pop with neither queue holding a word is a stale or unwritten word.
    logic [66:0] pushed [$];
    logic [66:0] before_reset [$];
    int          errors = 0;
    int          popped = 0;
    int          lost_words = 0;
    int          overflow_pulses = 0;

    always @(posedge clk_pix) begin
        if (fifo_push) begin
            pushed.push_back(fifo_push_data);
            lost_words += fifo_push_data[66];
        end
    end

    always @(negedge rst_path_pix_n) begin
        before_reset = pushed;
        pushed.delete();
    end

    always @(rst_path_core_n) begin
        before_reset.delete();
        if (!rst_path_core_n) pushed.delete();
    end

    always @(posedge clk_core) begin
        overflow_pulses += err_fifo_overflow;
        if (fifo_pop && rst_path_core_n) begin
            logic [66:0] w;
            if (before_reset.size() != 0) begin
                w = before_reset.pop_front();
            end else if (pushed.size() != 0) begin
                w = pushed.pop_front();
            end else begin
                $display("ERROR %0t: pop of a word that was not written since the write side's reset", $time);
                errors++;
                w = 'x;
            end
            popped++;
            if (w !== fifo_pop_data) begin
                if (errors < 10) begin
                    $display("ERROR word %0d: got %h expected %h", popped, fifo_pop_data, w);
                end
                errors++;
            end
        end
    end

    // STATUS DELAY
    // Time from the clk_pix edge that samples a row's last beat to the change of sts_row.
    realtime last_beat_edge [$];
    real     delay_min = 1.0e9;
    real     delay_max = 0.0;
    int      rows_timed = 0;
    bit      timing_on = 1'b0;
    logic    pix_last = 1'b0;     // the beat at the pins ends its row

    always @(posedge clk_pix) begin
        if (rst_path_pix_n && pix_valid && pix_last) begin
            last_beat_edge.push_back($realtime);
        end
    end

    always @(sts_row) begin
        if (rst_path_core_n && last_beat_edge.size() != 0) begin
            real cycles;
            cycles = ($realtime - last_beat_edge.pop_front()) / 8695.0;
            if (timing_on) begin
                rows_timed++;
                if (cycles < delay_min) delay_min = cycles;
                if (cycles > delay_max) delay_max = cycles;
            end
        end
    end

    // WRITE SIDE VIEW
    // Words that the write side counts as held, its own pointer less the synchronized read pointer.
    localparam int INDEX = $clog2(PIX_DEPTH);

    int most_held = 0;

    always @(posedge clk_pix) begin
        if (timing_on && rst_path_pix_n) begin
            logic [INDEX:0] rd_seen;
            for (int k = 0; k <= INDEX; k++) begin
                rd_seen[k] = ^(u_pix_fifo.rd_gray_sync >> k);
            end
            if (int'(u_pix_fifo.wr_bin - rd_seen) > most_held) most_held = int'(u_pix_fifo.wr_bin - rd_seen);
        end
    end

    // THRESHOLD DELAY
    // Time from the clk_pix edge that samples a row's first beat to the clk_core edge at which the group FIFO
    // compares it with THRESHOLD.
    realtime first_beat_edge [$];
    real     start_min = 1.0e9;
    real     start_max = 0.0;
    logic    pix_first = 1'b0;    // the beat at the pins starts its row

    always @(posedge clk_pix) begin
        if (rst_path_pix_n && pix_valid && pix_first) begin
            first_beat_edge.push_back($realtime);
        end
    end

    always @(posedge clk_core) begin
        if (rst_path_core_n && fifo_pop && fifo_pop_data[64] && first_beat_edge.size() != 0) begin
            real cycles;
            cycles = ($realtime - first_beat_edge.pop_front()) / 8695.0;
            if (timing_on) begin
                if (cycles < start_min) start_min = cycles;
                if (cycles > start_max) start_max = cycles;
            end
        end
    end

    // STIMULUS
    task automatic send_row(bit sof, int beats, int gap_percent, bit part_lit = 1'b0);
        for (int b = 0; b < beats; b++) begin
            @(posedge clk_pix);
            while ($urandom_range(99) < gap_percent) begin
                pix_valid <= 1'b0;
                @(posedge clk_pix);
            end
            pix_valid <= 1'b1;
            pix_sof <= sof && (b == 0);
            pix_sol <= (b == 0);
            // Mostly dark with lit spans, so that the runs stay well below one per cycle. A partly lit beat has
            // its even pixels lit.
            if (part_lit) begin
                pix_data <= {$urandom, $urandom} & 64'h7f7f_7f7f_7f7f_7f7f | 64'h0080_0080_0080_0080;
            end else begin
                pix_data <= ($urandom_range(7) == 0) ? {$urandom, $urandom} | 64'h8080_8080_8080_8080 : 64'd0;
            end
            pix_last <= (b == beats - 1);
            pix_first <= (b == 0);
        end
        @(posedge clk_pix);
        pix_valid <= 1'b0;
    endtask

    task automatic settle();
        repeat (40) @(posedge clk_core);
    endtask

    // One reset pulse of the given length, from a random phase against both clocks.
    task automatic pulse(bit core, bit pix, int length_ps);
        #($urandom_range(0, 25000));
        if (core) rst_core_n = 1'b0;
        if (pix) rst_pix_n = 1'b0;
        #(length_ps);
        rst_core_n = 1'b1;
        rst_pix_n = 1'b1;
    endtask

    initial begin
        repeat (5) @(posedge clk_pix);
        rst_core_n = 1'b1;
        rst_pix_n = 1'b1;
        repeat (5) @(posedge clk_pix);

        // Back-to-back beats with the core keeping up.
        timing_on = 1'b1;
        send_row(1'b1, 512, 0);
        for (int r = 0; r < 12; r++) begin
            send_row(1'b0, 512, (r % 3) * 20);
        end
        settle();
        timing_on = 1'b0;
        $display("sts_row delay over %0d rows: %.2f to %.2f clk_core cycles", rows_timed, delay_min, delay_max);
        $display("row start thresholded %.2f to %.2f clk_core cycles after its clk_pix edge", start_min, start_max);
        if (rows_timed != 13 || delay_min < 4.0 || delay_max > 8.0) begin
            $display("ERROR sts_row delay outside 4 to 8 cycles");
            errors++;
        end
        $display("write side held at most %0d of %0d words, %0d beats lost", most_held, PIX_DEPTH, lost_words);
        if (lost_words != 0) begin
            $display("ERROR beats lost while the core keeps up");
            errors++;
        end

        // Overflow: the core stops taking beats, so both FIFOs fill and beats are dropped. The beats are partly lit,
        // because unlit and fully lit ones merge into run words, and two of them share a double word.
        map_on = 1'b0;
        send_row(1'b0, PIX_DEPTH + 2 * GROUP_DEPTH + 24, 0, 1'b1);
        map_on = 1'b1;
        send_row(1'b0, 512, 0);

        // run_cut takes a partly lit group in about 4 cycles, so the full group FIFO outlasts the row behind it.
        for (int k = 0; k < 4000 && (fifo_valid || group_busy || run_busy); k++) @(posedge clk_core);
        settle();
        if (lost_words == 0 || overflow_pulses != lost_words) begin
            $display("ERROR overflow: %0d lost words, %0d overflow pulses", lost_words, overflow_pulses);
            errors++;
        end

        // RESETS IN MID-ROW
        // Each reset alone and both together, at the 50 ns minimum and longer, from random phases and with
        // random pin delays, while beats arrive at full rate. After each the FIFO must be empty on both sides,
        // and the next frame must be counted from its first beat.
        for (int trial = 0; trial < 120; trial++) begin
            bit core;
            bit pix;
            core = (trial % 3 != 1);
            pix = (trial % 3 != 0);
            fork
                send_row(1'b0, 512, 0);
                begin
                    repeat ($urandom_range(20, 300)) @(posedge clk_core);
                    pulse(core, pix, (trial % 4 == 3) ? 50000 + $urandom_range(0, 50000) : 50000);
                end
            join
            settle();
            if (fifo_valid || fifo_busy || group_busy || u_pix_fifo.wr_gray != u_pix_fifo.rd_gray_sync) begin
                $display("ERROR FIFO not empty after a reset (core %0b, pixel %0b)", core, pix);
                errors++;
            end
            pushed.delete();
            before_reset.delete();
            last_beat_edge.delete();
            first_beat_edge.delete();
            send_row(1'b1, 512, 0);
            send_row(1'b0, 512, 10);
            settle();
            if (sts_row != 16'd2 || reload) begin
                $display("ERROR after reset %0d: sts_row %0d reload %0b", trial, sts_row, reload);
                errors++;
            end
        end

        if (pushed.size() != 0) begin
            $display("ERROR %0d words left in the FIFO", pushed.size());
            errors++;
        end
        $display("%0d words checked, %0d lost words, %0d reset changes resolved an edge late", popped, lost_words,
                 late_changes);
        if (errors == 0) begin
            $display("PASS pix_fifo_tb");
        end else begin
            $display("FAIL pix_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
