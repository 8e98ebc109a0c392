// Drives run_label and blob_acc from a run file and reports every closed blob.
`timescale 1ns/1ps
module run_label_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    // DUT
    logic        run_valid = 1'b0;
    logic        run_ready;
    logic        run_eol = 1'b0;
    logic        run_open = 1'b0;
    logic        run_frame_start = 1'b0;
    logic [15:0] run_y = '0;
    logic [11:0] run_start = '0;
    logic [11:0] run_end = '0;
    logic [23:0] run_xsum = '0;
    logic [27:0] run_ysum = '0;
    logic [12:0] run_overlap = '0;
    logic [8:0]  run_ap1 = '0;
    logic [8:0]  run_ap2 = '0;
    logic        run_third = 1'b0;

    logic        scan_valid;
    logic [11:0] scan_x;
    logic        scan_enable = 1'b0;
    logic [11:0] above_limit;

    logic        cmd_valid;
    logic        cmd_ready;
    logic [1:0]  cmd_op;
    logic [7:0]  cmd_label;
    logic [7:0]  cmd_other;
    logic [12:0] cmd_area;
    logic [23:0] cmd_xsum;
    logic [27:0] cmd_ysum;
    logic [12:0] cmd_overlap;
    logic [8:0]  cmd_ap1;
    logic [8:0]  cmd_ap2;
    logic        cmd_third;
    logic        cmd_mark;

    logic        close_valid;
    logic        close_ready;
    logic [7:0]  close_label;
    logic [15:0] close_row;
    logic        close_mark;
    logic        rel_valid = 1'b0;
    logic [7:0]  rel_label = '0;
    logic        feat_rd_valid = 1'b0;
    logic        feat_rd_ready;
    logic [7:0]  feat_rd_label = '0;
    logic        feat_data_valid;
    logic [127:0] feat_data;
    logic        err_label_overflow;
    logic        busy_label;
    logic        busy_acc;

    run_label dut (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .run_valid(run_valid), .run_ready(run_ready), .run_eol(run_eol), .run_open(run_open),
        .run_frame_start(run_frame_start), .run_y(run_y), .run_start(run_start), .run_end(run_end),
        .run_xsum(run_xsum), .run_ysum(run_ysum), .run_overlap(run_overlap), .run_ap1(run_ap1),
        .run_ap2(run_ap2), .run_third(run_third), .scan_valid(scan_valid), .scan_x(scan_x),
        .above_limit(above_limit),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_label(cmd_label),
        .cmd_other(cmd_other), .cmd_area(cmd_area), .cmd_xsum(cmd_xsum), .cmd_ysum(cmd_ysum),
        .cmd_overlap(cmd_overlap), .cmd_ap1(cmd_ap1), .cmd_ap2(cmd_ap2), .cmd_third(cmd_third),
        .cmd_mark(cmd_mark),
        .close_valid(close_valid), .close_ready(close_ready), .close_label(close_label),
        .close_row(close_row), .close_mark(close_mark), .rel_valid(rel_valid), .rel_label(rel_label),
        .err_label_overflow(err_label_overflow), .busy(busy_label)
    );

    blob_acc u_acc (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_label(cmd_label),
        .cmd_other(cmd_other), .cmd_area(cmd_area), .cmd_xsum(cmd_xsum), .cmd_ysum(cmd_ysum),
        .cmd_overlap(cmd_overlap), .cmd_ap1(cmd_ap1), .cmd_ap2(cmd_ap2), .cmd_third(cmd_third),
        .cmd_mark(cmd_mark),
        .feat_rd_valid(feat_rd_valid), .feat_rd_ready(feat_rd_ready), .feat_rd_label(feat_rd_label),
        .feat_data_valid(feat_data_valid), .feat_data(feat_data), .busy(busy_acc)
    );

    // CYCLE COUNT
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // RUN SOURCE
    integer fd;
    string  kind;
    integer f_fs, f_y, f_s, f_e, f_xs, f_ys, f_ov, f_a1, f_a2, f_th, f_t, f_p;
    longint row_base = 0;
    longint due = 0;
    longint late = 0;
    logic   have = 1'b0;
    logic   finished = 1'b0;
    logic   holding = 1'b0;
    integer bp_percent = 0;
    longint last_eol = -1;
    integer overflow_count = 0;
    integer lat_min = 1000000;
    integer lat_max = -1;
    logic   eol_waiting = 1'b0;
    integer max_reads = 0;
    integer extra_reads = 0;
    integer scan_passes = 0;
    integer limit_cycles = 0;

    // SCAN POSITION
    // The next record to be offered bounds the runs still to come in its row, and a row's end entry leaves none
    // but those ending on pixel 4,095. The position is given in a random half of the cycles.
    always @(posedge clk) scan_enable <= ($urandom % 2) == 0;

    assign scan_valid = have & scan_enable;
    assign scan_x = run_eol ? 12'hFFF : run_start;

    task automatic read_next();
        integer n;
        have = 1'b0;
        while (!have && !finished) begin
            n = $fscanf(fd, "%s", kind);
            if (n != 1 || kind == "X") begin
                finished = 1'b1;
            end else if (kind == "R") begin
                n = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", f_fs, f_y, f_s, f_e, f_xs, f_ys,
                            f_ov, f_a1, f_a2, f_th, f_t);
                have = 1'b1;
                run_eol = 1'b0;
            end else if (kind == "E") begin
                n = $fscanf(fd, "%d %d %d", f_fs, f_y, f_t);
                f_s = 0; f_e = 0; f_xs = 0; f_ys = 0; f_ov = 0; f_a1 = 0; f_a2 = 0; f_th = 0;
                have = 1'b1;
                run_eol = 1'b1;
            end else if (kind == "H") begin
                holding = 1'b1;
            end else if (kind == "F") begin
                holding = 1'b0;
                repeat (4000) @(posedge clk);
                row_base = cycle;
            end else if (kind == "B") begin
                n = $fscanf(fd, "%d", f_p);
                bp_percent = f_p;
            end
        end
        if (have) begin
            due = row_base + f_t;
            run_frame_start = f_fs[0];
            run_y       = f_y[15:0];
            run_start   = f_s[11:0];
            run_end     = f_e[11:0];
            run_xsum    = f_xs[23:0];
            run_ysum    = f_ys[27:0];
            run_overlap = f_ov[12:0];
            run_ap1     = f_a1[8:0];
            run_ap2     = f_a2[8:0];
            run_third   = f_th[0];
        end
    endtask

    initial begin
        string path;
        if (!$value$plusargs("stim=%s", path)) begin
            $display("ERROR no +stim");
            $finish;
        end
        fd = $fopen(path, "r");
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        row_base = cycle;
        read_next();
        while (have) begin
            while (cycle < due) @(posedge clk);
            run_valid <= 1'b1;
            @(posedge clk);
            while (!run_ready) @(posedge clk);
            // accepted at this edge
            if (cycle - 1 - due > late) late = cycle - 1 - due;
            run_valid <= 1'b0;
            if (run_eol) begin
                last_eol = cycle;
                eol_waiting = 1'b1;
                row_base = row_base + 512;
            end
            read_next();
        end
        repeat (6000) @(posedge clk);
`ifndef KIT_MODELS
        if (dut.u_mem_equiv.u_macro.conflicts != 0 || dut.u_mem_runs.u_macro.conflicts != 0) begin
            $display("ERROR read and write met on one address");
        end
`endif
        if (busy_label || busy_acc) begin
            $display("ERROR still busy at the end");
        end
        $display("INFO overflow %0d", overflow_count);
        $display("INFO late %0d", late);
        $display("INFO lat_min %0d", lat_min);
        $display("INFO lat_max %0d", lat_max);
        $display("INFO cycles %0d", cycle);
        $display("INFO max_reads %0d", max_reads);
        $display("INFO extra_reads %0d", extra_reads);
        $display("INFO scan_passes %0d", scan_passes);
        $display("INFO limit_cycles %0d", limit_cycles);
        $display("INFO done 1");
        $finish;
    end

    // LABEL OVERFLOW PULSES
    always @(posedge clk) begin
        if (err_label_overflow) overflow_count <= overflow_count + 1;
    end

    // FRESH HEAD, the lowest label of the fresh set
    always @(posedge clk) begin
        int lowest;
        lowest = -1;
        for (int i = 255; i >= 0; i--) begin
            if (dut.fresh[i]) lowest = i;
        end
        if (rst_n && ((lowest >= 0) != dut.fresh_any || (lowest >= 0 && lowest != dut.fresh_label))) begin
            $display("ERROR fresh head %0d %0d, lowest fresh label %0d", dut.fresh_any, dut.fresh_label, lowest);
        end
    end

    // ROW-ABOVE RUNS PASSED WHILE NO RECORD WAITS
    always @(posedge clk) begin
        if (dut.scan_pass) scan_passes <= scan_passes + 1;
    end

    // CYCLES WITH A ROW-ABOVE LIMIT FOR RUN_CUT
    always @(posedge clk) begin
        if (rst_n && above_limit != 12'hFFF) limit_cycles <= limit_cycles + 1;
    end

    // FIND DEPTH, reads per previous-row run
    integer reads_of [8];
    always @(posedge clk) begin
        if (dut.rs2_valid) reads_of[dut.rs2_entry] = 0;
        if (dut.f2_valid) begin
            reads_of[dut.f2_entry] = reads_of[dut.f2_entry] + 1;
            if (reads_of[dut.f2_entry] > 1) extra_reads = extra_reads + 1;
            if (reads_of[dut.f2_entry] > max_reads) max_reads = reads_of[dut.f2_entry];
        end
    end

    // CLOSING LATENCY, end-of-row entry taken to close_valid
    always @(posedge clk) begin
        if (close_valid && eol_waiting) begin
            if (cycle - last_eol < lat_min) lat_min = cycle - last_eol;
            if (cycle - last_eol > lat_max) lat_max = cycle - last_eol;
            eol_waiting = 1'b0;
        end
    end

    // RESULT READER
    typedef enum {R_IDLE, R_REQ, R_WAIT, R_REL} rstate_t;
    rstate_t rstate = R_IDLE;
    logic [7:0]  r_label;
    logic [15:0] r_row;
    logic        r_mark;
    longint      grant_cycle;
    logic        bp_ok;

    always @(posedge clk) bp_ok <= ($urandom % 100) >= bp_percent;

    assign close_ready = (rstate == R_IDLE) && !holding && bp_ok;

    always @(posedge clk) begin
        rel_valid <= 1'b0;
        case (rstate)
            R_IDLE: begin
                if (close_valid && close_ready) begin
                    r_label <= close_label;
                    r_row <= close_row;
                    r_mark <= close_mark;
                    feat_rd_valid <= 1'b1;
                    feat_rd_label <= close_label;
                    rstate <= R_REQ;
                end
            end
            R_REQ: begin
                if (feat_rd_ready) begin
                    feat_rd_valid <= 1'b0;
                    grant_cycle <= cycle;
                    rstate <= R_WAIT;
                end
            end
            R_WAIT: begin
                if (feat_data_valid) begin
                    if (cycle - grant_cycle != 2) $display("ERROR feature answer after %0d cycles", cycle - grant_cycle);
                    $display("RES %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", r_label, r_row,
                             feat_data[15:0], feat_data[43:16], feat_data[95:64], feat_data[59:44],
                             feat_data[104:96], feat_data[113:105], feat_data[114], feat_data[115] | r_mark,
                             feat_data[116], {feat_data[127:117], feat_data[63:60]});
                    rel_valid <= 1'b1;
                    rel_label <= r_label;
                    rstate <= R_IDLE;
                end
            end
            default: rstate <= R_IDLE;
        endcase
    end

endmodule
