// Unit testbench of the pixel path from the pins through pix_rx, pix_fifo and run_cut.
`timescale 1ps/1ps

module pix_fifo_tb;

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
    logic        map_on = 1'b1;
    logic        map_ready;
    logic        reload;
    logic        row_done;
    logic        reload_clear;
    logic        err_fifo_overflow;
    logic        err_row_length;
    logic        err_late_band;
    logic        run_valid;
    logic        run_busy;
    logic [15:0] sts_row;

    // The pixel clock period is not a multiple of the core period, so the phase sweeps.
    always #6250 clk_pix = ~clk_pix;
    always #4347 clk_core = ~clk_core;

    // RESETS
    // Each pin may reach the other clock's synchronizer later than its own domain's flops by up to the
    // port's 8 ns bound plus one period, which stands for a first stage that resolves a cycle late.
    int skew_core_ps = 0;
    int skew_pix_ps = 0;

    always @(rst_core_n) rst_core_late_n <= #(skew_core_ps) rst_core_n;
    always @(rst_pix_n) rst_pix_late_n <= #(skew_pix_ps) rst_pix_n;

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

    pix_fifo u_pix_fifo (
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

    run_cut u_run_cut (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(1'b0),
        .threshold(8'h80),
        .reload(reload),
        .band_active(1'b1),
        .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop),
        .fifo_data(fifo_pop_data),
        .map_valid(map_on),
        .map_ready(map_ready),
        .map_data(72'd0),
        .run_valid(run_valid),
        .run_ready(1'b1),
        .run_eol(),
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
        .row_done(row_done),
        .reload_clear(reload_clear),
        .err_fifo_overflow(err_fifo_overflow),
        .err_row_length(err_row_length),
        .err_late_band(err_late_band),
        .busy(run_busy)
    );

    // REGS STAND-IN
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

    // STIMULUS
    task automatic send_row(bit sof, int beats, int gap_percent);
        for (int b = 0; b < beats; b++) begin
            @(posedge clk_pix);
            while ($urandom_range(99) < gap_percent) begin
                pix_valid <= 1'b0;
                @(posedge clk_pix);
            end
            pix_valid <= 1'b1;
            pix_sof <= sof && (b == 0);
            pix_sol <= (b == 0);
            // Mostly dark with lit spans, so that the runs stay well below one per cycle.
            pix_data <= ($urandom_range(7) == 0) ? {$urandom, $urandom} | 64'h8080_8080_8080_8080 : 64'd0;
            pix_last <= (b == beats - 1);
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
        if (rows_timed != 13 || delay_min < 4.0 || delay_max > 8.0) begin
            $display("ERROR sts_row delay outside 4 to 8 cycles");
            errors++;
        end

        // Overflow: the core stops taking beats, so the FIFO fills and beats are dropped.
        map_on = 1'b0;
        send_row(1'b0, 40, 0);
        map_on = 1'b1;
        send_row(1'b0, 512, 0);
        settle();
        if (lost_words == 0 || overflow_pulses != lost_words) begin
            $display("ERROR overflow: %0d lost words, %0d overflow pulses", lost_words, overflow_pulses);
            errors++;
        end

        // RESETS IN MID-ROW
        // Each reset alone and both together, at the 50 ns minimum and longer, from random phases and with
        // random pin skews, while beats arrive at full rate. After each the FIFO must be empty on both sides,
        // and the next frame must be counted from its first beat.
        for (int trial = 0; trial < 120; trial++) begin
            bit core;
            bit pix;
            core = (trial % 3 != 1);
            pix = (trial % 3 != 0);
            skew_core_ps = $urandom_range(0, 8000 + 8695 - 100);
            skew_pix_ps = $urandom_range(0, 8000 + 12500 - 100);
            fork
                send_row(1'b0, 512, 0);
                begin
                    repeat ($urandom_range(20, 300)) @(posedge clk_core);
                    pulse(core, pix, (trial % 4 == 3) ? 50000 + $urandom_range(0, 50000) : 50000);
                end
            join
            settle();
            if (fifo_valid || fifo_busy || u_pix_fifo.wr_gray != u_pix_fifo.rd_gray_sync) begin
                $display("ERROR FIFO not empty after a reset (core %0b, pixel %0b)", core, pix);
                errors++;
            end
            pushed.delete();
            before_reset.delete();
            last_beat_edge.delete();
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
        $display("%0d words checked, %0d lost words", popped, lost_words);
        if (errors == 0) begin
            $display("PASS pix_fifo_tb");
        end else begin
            $display("FAIL pix_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
