// Unit testbench for the blob matcher with a feature-port model, res_tx and the kit's aperture SRAM model.
module blob_match_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #5 clk = ~clk;

    // Reset is asserted by an edge, so that every asynchronous reset acts.
    initial begin
        #1;
        rst_n = 1'b0;
    end

    logic         close_valid;
    logic         close_ready;
    logic [7:0]   close_label;
    logic [15:0]  close_row;
    logic         close_mark;
    logic         rel_valid;
    logic [7:0]   rel_label;
    logic         feat_rd_valid;
    logic         feat_rd_ready;
    logic [7:0]   feat_rd_label;
    logic         feat_rd_behind;
    logic         feat_data_valid;
    logic [127:0] feat_data;
    logic         feat_ap_read;
    logic [8:0]   feat_ap_addr;
    logic         ap_wr_valid;
    logic [8:0]   ap_wr_addr;
    logic [63:0]  ap_wr_data;
    logic         ap_wr_ready;
    logic         rec_valid;
    logic         rec_ready;
    logic         rec_empty;
    logic [127:0] rec_data;
    logic         busy;
    logic         res_valid;
    logic         res_last;
    logic [63:0]  res_data;
    logic         res_ready;

    blob_match u_dut (.*, .test_mode(1'b0));

    res_tx u_res_tx (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_empty(rec_empty),
        .rec_data(rec_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_data(res_data),
        .res_ready(res_ready),
        .busy()
    );

    // REFERENCE DATA
    logic [127:0] features [256];
    logic [63:0]  apertures [512];
    logic [127:0] expected [$];
    int           expected_label [$];
    int           errors = 0;
    int           results = 0;
    int           cycle = 0;

    function automatic logic [15:0] saturate(input longint value);
        if (value > 32767) begin
            return 16'h7FFF;
        end else if (value < -32768) begin
            return 16'h8000;
        end
        return 16'(value);
    endfunction

    function automatic logic [127:0] result_of(input logic [127:0] f, input logic [15:0] row, input logic mark);
        logic [63:0]  a;
        longint       area;
        longint       cx;
        longint       cy;
        longint       ratio;
        logic [127:0] r;
        a = apertures[f[104:96]];
        area = f[15:0];
        cx = ({36'd0, f[43:16]} * 16) / area;
        cy = ({32'd0, f[95:64]} * 16) / area;
        r = '0;
        r[8:0] = f[104:96];
        r[17:9] = f[113:105];
        r[18] = f[114];
        r[19] = f[115] | mark;
        r[39:24] = f[15:0];
        r[79:64] = 16'(cx);
        r[127:112] = row;
        if (f[104:96] != 9'd0) begin
            if (a[15:0] == 16'd0) begin
                ratio = 65535;
            end else begin
                ratio = ({48'd0, f[59:44]} * 256) / a[15:0];
                if (ratio > 65535) begin
                    ratio = 65535;
                end
            end
            r[55:40] = 16'(ratio);
            r[95:80] = saturate(cx - longint'(a[31:16]));
            r[111:96] = saturate(cy - longint'(a[51:32]));
        end
        return r;
    endfunction

    // FEATURE PORT MODEL
    // Answers a fixed number of cycles after the grant, as blob_acc does. blob_match asks for the next word two
    // cycles after the last one, so with a port of fewer cycles only lone closes are run.
    int   feature_delay = 3;
    int   feature_ready_percent = 100;
    int   pending_label [$];
    int   pending_due [$];

    assign feat_ap_addr = feat_data[104:96];
    assign feat_ap_read = (feat_data[104:96] != 9'd0);

    always @(negedge clk) begin
        feat_rd_ready <= ($urandom_range(0, 99) < feature_ready_percent);
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        feat_data_valid <= 1'b0;
        feat_data <= {$urandom, $urandom, $urandom, $urandom};
        if (rst_n && feat_rd_valid && feat_rd_ready) begin
            pending_label.push_back(feat_rd_label);
            pending_due.push_back(cycle + feature_delay);
        end
        if (pending_due.size() != 0 && pending_due[0] == cycle + 1) begin
            feat_data_valid <= 1'b1;
            feat_data <= features[pending_label[0]];
            void'(pending_due.pop_front());
            void'(pending_label.pop_front());
        end
    end

    // APERTURE LOADS
    int ap_write_percent = 0;
    int ap_low = 1;
    int ap_high = 511;
    int ap_writes = 0;

    logic drive_random = 1'b0;

    always @(negedge clk) begin
        if (drive_random && (!ap_wr_valid || ap_wr_ready)) begin
            ap_wr_valid <= ($urandom_range(0, 99) < ap_write_percent);
            ap_wr_addr <= 9'($urandom_range(ap_low, ap_high));
            ap_wr_data <= {$urandom, $urandom};
        end
    end

    always @(posedge clk) begin
        if (rst_n && ap_wr_valid && ap_wr_ready) begin
            apertures[ap_wr_addr] <= ap_wr_data;
            ap_writes <= ap_writes + 1;
        end
    end

    // CLOSES AND RESULTS
    int close_percent = 100;
    int res_ready_percent = 100;
    int label_low = 0;
    int label_high = 255;
    int close_cycle [$];
    int latency = 0;
    int released [$];

    // A close changes only after the edge that took it.
    logic close_taken = 1'b0;

    always @(posedge clk) begin
        close_taken <= close_valid && close_ready;
    end

    always @(negedge clk) begin
        res_ready <= ($urandom_range(0, 99) < res_ready_percent);
        if (drive_random && (!close_valid || close_taken)) begin
            close_valid <= rst_n && ($urandom_range(0, 99) < close_percent);
            close_label <= 8'($urandom_range(label_low, label_high));
            close_row <= 16'($urandom);
            close_mark <= ($urandom_range(0, 7) == 0);
        end
    end

    logic         rec_held;
    logic [127:0] rec_held_data;
    logic         feat_held;
    logic [7:0]   feat_held_label;
    int           release_owed [$];   // labels of the taken closes not yet released, in close order

    // A close may wait in blob_match's close register, so its latency counts from the cycle it was first offered.
    logic offered = 1'b0;
    int   offer_cycle;
    int   take_cycle = 0;
    int   take_gap = 0;
    logic measure_gap = 1'b0;
    int   worst_gap = 0;
    int   gaps = 0;

    always @(negedge clk) begin
        if (rst_n && busy != (expected.size() != 0 || pending_label.size() != 0 || feat_data_valid)) begin
            errors++;
            $display("ERROR busy %0b with %0d blobs held and %0d reads open", busy, expected.size(),
                     pending_label.size());
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (close_valid && !offered) begin
                offer_cycle = cycle;
            end
            offered = close_valid && !close_ready;
            if (close_valid && close_ready) begin
                expected.push_back(result_of(features[close_label], close_row, close_mark));
                expected_label.push_back(close_label);
                release_owed.push_back(close_label);
                close_cycle.push_back(offer_cycle);
                take_gap = cycle - take_cycle;
                take_cycle = cycle;
                if (measure_gap) begin
                    worst_gap = (take_gap > worst_gap) ? take_gap : worst_gap;
                    gaps++;
                end
            end
            // Releases come in close order, each before its result.
            if (rel_valid) begin
                if (release_owed.size() == 0 || rel_label != release_owed[0]) begin
                    errors++;
                    $display("ERROR release of label %0d (cycle %0d, %0d owed, first %0d)", rel_label, cycle,
                             release_owed.size(), release_owed.size() ? release_owed[0] : -1);
                end else begin
                    void'(release_owed.pop_front());
                end
                released.push_back(rel_label);
            end
            if (rec_held && (!rec_valid || rec_data != rec_held_data)) begin
                errors++;
                $display("ERROR result withdrawn or changed (cycle %0d)", cycle);
            end
            if (feat_held && (!feat_rd_valid || feat_rd_label != feat_held_label)) begin
                errors++;
                $display("ERROR feature read withdrawn or changed (cycle %0d)", cycle);
            end
            if (ap_wr_ready && feat_data_valid) begin
                errors++;
                $display("ERROR aperture write taken in a read cycle");
            end
            if (rec_valid && rec_ready) begin
                if (expected.size() == 0) begin
                    errors++;
                    $display("ERROR result with no close");
                end else begin
                    if (rec_data != expected[0]) begin
                        errors++;
                        $display("ERROR label %0d: result %h, expected %h (cycle %0d)", expected_label[0], rec_data, expected[0], cycle);
                    end
                    if (released.size() == 0 || released[0] != expected_label[0]) begin
                        errors++;
                        $display("ERROR label %0d result before its release", expected_label[0]);
                    end else begin
                        void'(released.pop_front());
                    end
                    latency = cycle - close_cycle[0];
                    void'(expected.pop_front());
                    void'(expected_label.pop_front());
                    void'(close_cycle.pop_front());
                    results++;
                end
            end
        end
        rec_held <= rst_n && rec_valid && !rec_ready;
        rec_held_data <= rec_data;
        feat_held <= rst_n && feat_rd_valid && !feat_rd_ready;
        feat_held_label <= feat_rd_label;
    end

    // FEATURE RECORDS
    // Consistent sums, so that the centroids fit, as the accumulator guarantees for unmarked blobs.
    function automatic logic [127:0] random_feature(input int ap_limit);
        logic [127:0] f;
        longint       area;
        logic [63:0]  draw;
        f = '0;
        case ($urandom_range(0, 3))
            0: area = $urandom_range(1, 16);
            1: area = $urandom_range(1, 4000);
            2: area = $urandom_range(1, 65535);
            default: area = 65535 - $urandom_range(0, 3);
        endcase
        f[15:0] = 16'(area);
        // Each draw is taken into a variable first, because the simulator evaluates a random operand of % twice.
        draw = {$urandom, $urandom};
        f[43:16] = 28'(draw % (area * 4095 + 1));
        f[59:44] = ($urandom_range(0, 1) == 0) ? 16'($urandom_range(0, int'(area))) : 16'($urandom);
        draw = {$urandom, $urandom};
        f[95:64] = 32'(draw % (area * 65535 + 1));
        f[104:96] = ($urandom_range(0, 4) == 0) ? 9'd0 : 9'($urandom_range(1, ap_limit));
        f[113:105] = 9'($urandom);
        f[114] = 1'($urandom);
        f[115] = 1'($urandom);
        if ($urandom_range(0, 9) == 0) begin
            f[43:16] = 28'(area * 4095);
            f[95:64] = 32'(area * 65535);
        end
        return f;
    endfunction

    function automatic logic [63:0] random_aperture();
        logic [63:0] a;
        a = {$urandom, $urandom};
        a[63:52] = 12'd0;
        case ($urandom_range(0, 5))
            0: a[15:0] = 16'd0;
            1: a[15:0] = 16'($urandom_range(1, 8));
            default: ;
        endcase
        return a;
    endfunction

    task automatic wait_idle();
        close_percent = 0;
        while (expected.size() != 0 || close_valid) begin
            @(negedge clk);
        end
        repeat (3) @(negedge clk);
    endtask

    initial begin
        close_valid = 1'b0;
        close_mark = 1'b0;
        ap_wr_valid = 1'b0;
        res_ready = 1'b1;
        feat_rd_ready = 1'b1;
        rec_held = 1'b0;
        feat_held = 1'b0;
        for (int i = 0; i < 256; i++) begin
            features[i] = random_feature(399);
        end
        repeat (3) @(negedge clk);
        if (close_ready !== 1'b0 && close_ready !== 1'b1) begin
            errors++;
            $display("ERROR close_ready unknown in reset");
        end
        rst_n = 1'b1;

        // LOAD EVERY APERTURE
        close_percent = 0;
        ap_write_percent = 100;
        for (int n = 1; n < 512; n++) begin
            @(negedge clk);
            ap_wr_valid = 1'b1;
            ap_wr_addr = 9'(n);
            ap_wr_data = random_aperture();
        end
        ap_write_percent = 0;
        @(negedge clk);
        ap_wr_valid = 1'b0;
        @(negedge clk);

        // LONE CLOSES
        // The close-to-record time is the feature delay plus six cycles.
        for (int delay = 1; delay <= 4; delay++) begin
            feature_delay = delay;
            repeat (20) begin
                @(negedge clk);
                close_valid = 1'b1;
                close_label = 8'($urandom);
                close_row = 16'($urandom);
                close_mark = 1'($urandom);
                @(posedge clk iff close_ready);
                @(negedge clk);
                close_valid = 1'b0;
                repeat (20) @(negedge clk);
                if (latency != delay + 6) begin
                    errors++;
                    $display("ERROR close to record %0d cycles with a feature delay of %0d", latency, delay);
                end
            end
        end

        // CLOSE RATE
        // With closes always waiting, res_ready high and the feature port answering two cycles after the grant, as
        // blob_acc does, a close is taken and a label released every four cycles.
        feature_delay = 2;
        close_percent = 100;
        drive_random = 1'b1;
        repeat (40) @(negedge clk);
        measure_gap = 1'b1;
        repeat (1000) @(negedge clk);
        measure_gap = 1'b0;
        if (gaps < 248 || worst_gap > 4) begin
            errors++;
            $display("ERROR closes taken up to %0d cycles apart (%0d closes), four expected", worst_gap, gaps);
        end
        $display("close rate: %0d closes in 1000 cycles, at most %0d cycles apart", gaps, worst_gap);
        wait_idle();

        // RANDOM TRAFFIC WITH CONCURRENT APERTURE WRITES
        drive_random = 1'b1;
        ap_low = 400;
        ap_high = 511;
        for (int phase = 0; phase < 8; phase++) begin
            feature_delay = 2 + phase % 4;
            close_percent = (phase % 2 == 0) ? 100 : 30;
            res_ready_percent = (phase < 4) ? 100 : 40;
            feature_ready_percent = (phase < 2) ? 100 : 50;
            ap_write_percent = 40;
            repeat (3000) @(negedge clk);
            wait_idle();
            for (int i = 0; i < 256; i++) begin
                features[i] = random_feature(399);
            end
        end

        // APERTURES THAT WERE REWRITTEN
        ap_write_percent = 0;
        repeat (3) @(negedge clk);
        for (int i = 0; i < 256; i++) begin
            features[i] = random_feature(511);
        end
        close_percent = 100;
        res_ready_percent = 70;
        repeat (3000) @(negedge clk);
        wait_idle();

        // RESET WITH A BLOB IN FLIGHT
        close_percent = 100;
        repeat (7) @(negedge clk);
        rst_n = 1'b0;
        close_percent = 0;
        @(negedge clk);
        close_valid = 1'b0;
        expected.delete();
        expected_label.delete();
        release_owed.delete();
        close_cycle.delete();
        released.delete();
        pending_due.delete();
        pending_label.delete();
        @(negedge clk);
        if (rec_valid !== 1'b0 || feat_rd_valid !== 1'b0 || busy !== 1'b0) begin
            errors++;
            $display("ERROR blob kept through reset");
        end
        @(negedge clk);
        rst_n = 1'b1;
        close_percent = 100;
        res_ready_percent = 100;
        repeat (200) @(negedge clk);
        wait_idle();

        if (errors == 0) begin
            $display("blob_match_tb: %0d results, %0d aperture writes, PASS", results, ap_writes);
        end else begin
            $display("blob_match_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
