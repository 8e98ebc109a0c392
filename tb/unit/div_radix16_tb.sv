// Unit testbench for the radix-16 divider at the three sizes and start modes that blob_match uses.
module div_radix16_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #5 clk = ~clk;

    // Reset is asserted by an edge, so that every asynchronous reset acts.
    initial begin
        #1;
        rst_n = 1'b0;
    end

    // DEVICES
    // As in blob_match: the centroids (16 and 20 bits) load and start in one cycle and divide by a held divisor
    // and its triple, and the 16-bit one holds its quotient in a register. The ratio (16 bits) starts two cycles
    // after the load and sees its numerator and divisor only in its start cycle.
    logic        load;
    logic        ratio_start;
    logic [31:0] numerator_16;
    logic [35:0] numerator_20;
    logic [31:0] numerator_ratio;
    logic [15:0] divisor;
    logic [17:0] divisor_triple;
    logic [15:0] ratio_divisor;
    logic [15:0] quotient_ratio;
    logic [15:0] quotient_16;
    logic [19:0] quotient_20;
    logic        done_ratio;
    logic        done_16;
    logic        done_20;
    logic        ending_ratio;
    logic        ending_16;
    logic        ending_20;

    assign divisor_triple = 18'(divisor) * 18'd3;

    div_radix16 #(.QUOTIENT_BITS(16), .DIVISOR_BITS(16), .STEP_AT_START(1'b1), .START_BITS(8)) u_div_ratio (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(1'b0), .start(ratio_start),
        .numerator(numerator_ratio), .divisor(ratio_divisor), .divisor_triple(18'd0), .quotient(quotient_ratio),
        .done(done_ratio), .ending(ending_ratio)
    );

    div_radix16 #(.QUOTIENT_BITS(16), .DIVISOR_BITS(16), .STEP_AT_START(1'b0), .HOLD_QUOTIENT(1'b1)) u_div_16 (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(load), .start(load),
        .numerator(numerator_16), .divisor(divisor), .divisor_triple(divisor_triple), .quotient(quotient_16),
        .done(done_16), .ending(ending_16)
    );

    div_radix16 #(.QUOTIENT_BITS(20), .DIVISOR_BITS(16), .STEP_AT_START(1'b0)) u_div_20 (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(load), .start(load),
        .numerator(numerator_20), .divisor(divisor), .divisor_triple(divisor_triple), .quotient(quotient_20),
        .done(done_20), .ending(ending_20)
    );

    // CHECKS
    int errors = 0;
    int cases = 0;

    // ending must rise exactly two cycles before done, and stay high with it.
    int ending_errors = 0;

    task automatic check_ending(input string name, input int cycles, input logic done, input logic ending,
                                input int done_cycles);
        if (ending != (cycles >= done_cycles - 2)) begin
            ending_errors++;
            if (ending_errors <= 5) begin
                $display("ERROR %s ending %0b in cycle %0d, done in cycle %0d", name, ending, cycles, done_cycles);
            end
        end
        if (done != (cycles >= done_cycles)) begin
            errors++;
            $display("ERROR %s done %0b in cycle %0d, expected from cycle %0d", name, done, cycles, done_cycles);
        end
    endtask

    // The ratio's numerator has 24 bits, as in blob_match, drawn so that its quotient fits.
    function automatic logic [31:0] ratio_numerator(input logic [15:0] d);
        logic [31:0] draw;
        logic [7:0]  top;
        draw = $urandom;
        top = 8'(draw % ((d < 16'd256) ? 32'(d) : 32'd256));
        draw = $urandom;
        return {8'd0, top, draw[15:0]};
    endfunction

    // The ratio is idle, with done and ending high, until its start two cycles after the load.
    task automatic check_ratio(input int cycles);
        if (cycles < 2) begin
            if (!done_ratio || !ending_ratio) begin
                errors++;
                $display("ERROR ratio done %0b ending %0b before its start", done_ratio, ending_ratio);
            end
        end else begin
            check_ending("ratio", cycles - 2, done_ratio, ending_ratio, 4);
        end
    endtask

    task automatic divide(input logic [15:0] d, input logic [31:0] n16, input logic [35:0] n20);
        int cycles;
        logic [31:0] nr;
        nr = ratio_numerator(d);
        @(negedge clk);
        load = 1'b1;
        divisor = d;
        numerator_16 = n16;
        numerator_20 = n20;
        numerator_ratio = 'x;
        for (cycles = 1; cycles <= 8; cycles++) begin
            @(negedge clk);
            load = 1'b0;
            numerator_16 = 'x;
            numerator_20 = 'x;
            numerator_ratio = (cycles == 2) ? nr : 'x;
            ratio_start = (cycles == 2);
            ratio_divisor = (cycles == 2) ? d : ~d;
            #1;
            check_ratio(cycles);
            check_ending("16-bit", cycles, done_16, ending_16, 5);
            check_ending("20-bit", cycles, done_20, ending_20, 6);
        end
        if (quotient_ratio != 16'(nr / d) || quotient_16 != 16'(n16 / d) || quotient_20 != 20'(n20 / d)) begin
            errors++;
            $display("ERROR %0d / %0d = %0d (expected %0d), %0d / %0d = %0d (expected %0d), %0d / %0d = %0d",
                     nr, d, quotient_ratio, nr / d, n16, d, quotient_16, n16 / d, n20, d, quotient_20);
            $display("      (expected %0d)", n20 / d);
        end
        cases++;
    endtask

    // Random operands whose quotient fits, as blob_match guarantees.
    task automatic random_case(input logic [15:0] d);
        logic [47:0] q16;
        logic [55:0] q20;
        logic [15:0] r16;
        logic [15:0] r20;
        q16 = {$urandom, $urandom} % (48'd1 << 16);
        q20 = {$urandom, $urandom} % (56'd1 << 20);
        r16 = $urandom % d;
        r20 = $urandom % d;
        divide(d, 32'(q16 * d + r16), 36'(q20 * d + r20));
    endtask

    logic [15:0] narrow_edges [10] = '{16'd255, 16'd256, 16'd341, 16'd342, 16'd1023, 16'd1024, 16'd1365, 16'd1366,
                                        16'd4095, 16'd4096};
    logic [15:0] ratio_held;
    logic [15:0] stream_divisor [61];
    logic [31:0] stream_numerator [61];
    logic [31:0] stream_ratio [61];

    initial begin
        load = 1'b0;
        ratio_start = 1'b0;
        divisor = 16'd1;
        ratio_divisor = 16'd1;
        numerator_16 = '0;
        numerator_20 = '0;
        numerator_ratio = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // EDGES OF THE RANGE
        divide(16'd1, 32'h0000_FFFF, 36'h0_000F_FFFF);
        divide(16'hFFFF, 32'hFFFE_FFFF, 36'hF_FFEF_FFFF);
        divide(16'hFFFF, 32'd0, 36'd0);
        divide(16'd3, 32'h0002_FFFF, 36'h0_0002_FFFF);
        divide(16'd2, 32'h0001_FFFE, 36'h0_001F_FFFE);
        divide(16'h8000, 32'h7FFF_FFFF, 36'h7_FFFF_FFFF);
        divide(16'h5555, 32'h5554_FFFF, 36'h5_554F_FFFF);

        // RANDOM OPERANDS
        repeat (3000) begin
            random_case(16'($urandom_range(1, 65535)));
        end
        repeat (500) begin
            random_case(16'($urandom_range(1, 16)));
        end

        // The ratio's start cycle works on 10- and 12-bit partials, so divisors below 4,096 and those at the
        // edges of the narrow widths reach its narrow candidates.
        repeat (2000) begin
            random_case(16'($urandom_range(1, 4500)));
        end
        foreach (narrow_edges[i]) begin
            repeat (20) begin
                random_case(narrow_edges[i]);
            end
        end

        // BACK-TO-BACK LOAD
        // A load in the cycle after another takes the new operands, and the divisor changes with them.
        @(negedge clk);
        load = 1'b1;
        divisor = 16'd7;
        numerator_16 = 32'd700;
        numerator_ratio = 32'd700;
        numerator_20 = 36'd7000;
        @(negedge clk);
        divisor = 16'd9;
        numerator_16 = 32'd900;
        numerator_ratio = 32'd900;
        numerator_20 = 36'd9000;
        @(negedge clk);
        load = 1'b0;
        @(negedge clk);
        ratio_start = 1'b1;
        ratio_divisor = 16'd9;
        @(negedge clk);
        ratio_start = 1'b0;
        repeat (8) @(negedge clk);
        if (quotient_ratio != 16'd100 || quotient_16 != 16'd100 || quotient_20 != 20'd1000) begin
            errors++;
            $display("ERROR restart gave %0d, %0d and %0d", quotient_ratio, quotient_16, quotient_20);
        end

        // LOAD IN THE LAST CYCLE
        // blob_match loads every divider again in the cycle in which their quotients are read, so each quotient
        // must hold through the load cycle. The ratio stays done until its own start.
        divide(16'd5, 32'd500, 36'd5000);
        ratio_held = quotient_ratio;
        @(negedge clk);
        load = 1'b1;
        divisor = 16'd3;
        numerator_16 = 32'd30;
        numerator_ratio = 32'd30;
        numerator_20 = 36'd300;
        #1;
        if (quotient_ratio != ratio_held || quotient_16 != 16'd100 || quotient_20 != 20'd1000 || done_16 || done_20
            || !done_ratio) begin
            errors++;
            $display("ERROR load cycle shows %0d, %0d and %0d, done %0b %0b %0b", quotient_ratio, quotient_16,
                     quotient_20, done_ratio, done_16, done_20);
        end
        @(negedge clk);
        load = 1'b0;
        @(negedge clk);
        ratio_start = 1'b1;
        ratio_divisor = 16'd3;
        @(negedge clk);
        ratio_start = 1'b0;
        repeat (8) @(negedge clk);
        if (quotient_ratio != 16'd10 || quotient_16 != 16'd10 || quotient_20 != 20'd100) begin
            errors++;
            $display("ERROR second division gave %0d, %0d and %0d", quotient_ratio, quotient_16, quotient_20);
        end

        // A LOAD EVERY FOUR CYCLES
        // blob_match loads the 16-bit divider again in its last step, so its held quotient must last from the cycle
        // after that step to the next division's last step. The ratio starts again in the cycle after its own last
        // step, in which its quotient is read.
        for (int k = 0; k <= 60; k++) begin
            stream_divisor[k] = (k % 3 == 0) ? 16'($urandom_range(1, 16)) : 16'($urandom_range(1, 65535));
            stream_numerator[k] = 32'(({$urandom, $urandom} % (48'd1 << 16)) * stream_divisor[k] +
                                      $urandom % stream_divisor[k]);
            stream_ratio[k] = ratio_numerator(stream_divisor[k]);
        end
        @(negedge clk);
        for (int c = 0; c < 4 * 60 + 6; c++) begin
            int k;
            k = c / 4;
            load = (c % 4 == 0) && (k < 60);
            numerator_16 = load ? stream_numerator[k] : 'x;
            if (c % 4 == 1) begin
                divisor = stream_divisor[k];
            end
            ratio_start = (c % 4 == 2) && (k < 60);
            numerator_ratio = ratio_start ? stream_ratio[k] : 'x;
            if (c % 4 == 2) begin
                ratio_divisor = stream_divisor[k];
            end
            #1;
            if (c >= 5 && (c - 5) / 4 < 60) begin
                int h;
                h = (c - 5) / 4;
                if (quotient_16 != 16'(stream_numerator[h] / stream_divisor[h])) begin
                    errors++;
                    $display("ERROR held quotient %0d in cycle %0d, %0d / %0d expected", quotient_16, c,
                             stream_numerator[h], stream_divisor[h]);
                end
            end
            if (c >= 6 && c % 4 == 2 && quotient_ratio != 16'(stream_ratio[k - 1] / stream_divisor[k - 1])) begin
                errors++;
                $display("ERROR ratio %0d in its next start cycle, %0d / %0d expected", quotient_ratio,
                         stream_ratio[k - 1], stream_divisor[k - 1]);
            end
            @(negedge clk);
        end
        load = 1'b0;
        ratio_start = 1'b0;
        cases += 60;

        // RESET IN MID-DIVISION
        // The reset ends every division at once, so done and ending are high from the assertion on.
        @(negedge clk);
        load = 1'b1;
        divisor = 16'd11;
        numerator_16 = 32'd1100;
        numerator_ratio = 32'd1100;
        numerator_20 = 36'd11000;
        @(negedge clk);
        load = 1'b0;
        @(negedge clk);
        ratio_start = 1'b1;
        ratio_divisor = 16'd11;
        @(negedge clk);
        ratio_start = 1'b0;
        rst_n = 1'b0;
        #1;
        for (int edge_count = 0; edge_count < 3; edge_count++) begin
            if (!done_ratio || !done_16 || !done_20 || !ending_ratio || !ending_16 || !ending_20) begin
                errors++;
                $display("ERROR division still running in reset: done %0b %0b %0b, ending %0b %0b %0b", done_ratio,
                         done_16, done_20, ending_ratio, ending_16, ending_20);
            end
            @(negedge clk);
            if (edge_count == 1) begin
                rst_n = 1'b1;
                #1;
            end
        end
        divide(16'd13, 32'd1300, 36'd13000);

        errors += ending_errors;
        if (errors == 0) begin
            $display("div_radix16_tb: %0d divisions, PASS", cases);
        end else begin
            $display("div_radix16_tb: %0d errors in %0d divisions, FAIL", errors, cases);
        end
        $finish;
    end

endmodule
