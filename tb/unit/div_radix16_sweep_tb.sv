// Sweep of the radix-16 divider against integer division, exhaustive at reduced widths and random at full width.
module div_radix16_sweep_tb #(
    parameter int QUOTIENT_BITS = 8,
    parameter int DIVISOR_BITS  = 6,
    parameter int START_BITS    = 3,
    parameter int RANDOM_CASES  = 0   // 0 for every operand pair
);

    localparam int QB = QUOTIENT_BITS;
    localparam int DB = DIVISOR_BITS;
    localparam int CYCLES = QB / 4;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #5 clk = ~clk;

    initial begin
        #1;
        rst_n = 1'b0;
    end

    // DEVICES
    // The ratio's form (one step at start, divisor read at start only) and both centroid forms.
    logic          load;
    logic          start;
    logic [QB+DB-1:0] numerator;
    logic [DB-1:0] divisor;
    logic [DB+1:0] divisor_triple;
    logic [QB-1:0] quotient_ratio;
    logic [QB-1:0] quotient_held;
    logic [QB-1:0] quotient_plain;
    logic [QB-5:0] high_plain;
    logic          done_ratio;
    logic          done_held;
    logic          done_plain;

    assign divisor_triple = (DB + 2)'(divisor) * (DB + 2)'(3);

    div_radix16 #(.QUOTIENT_BITS(QB), .DIVISOR_BITS(DB), .STEP_AT_START(1'b1), .START_BITS(START_BITS)) u_ratio (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(1'b0), .start(start), .numerator(numerator),
        .divisor(divisor), .divisor_triple('0), .quotient(quotient_ratio), .quotient_high(), .done(done_ratio),
        .ending()
    );

    div_radix16 #(.QUOTIENT_BITS(QB), .DIVISOR_BITS(DB), .STEP_AT_START(1'b0), .HOLD_QUOTIENT(1'b1)) u_held (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(load), .start(load), .numerator(numerator),
        .divisor(divisor), .divisor_triple(divisor_triple), .quotient(quotient_held), .quotient_high(),
        .done(done_held), .ending()
    );

    div_radix16 #(.QUOTIENT_BITS(QB), .DIVISOR_BITS(DB), .STEP_AT_START(1'b0)) u_plain (
        .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .load(load), .start(load), .numerator(numerator),
        .divisor(divisor), .divisor_triple(divisor_triple), .quotient(quotient_plain), .quotient_high(high_plain),
        .done(done_plain), .ending()
    );

    // CHECKS
    longint errors = 0;
    longint cases = 0;

    task automatic report(input string name, input logic [QB+DB-1:0] n, input logic [DB-1:0] d,
                          input logic [QB-1:0] got);
        errors++;
        if (errors <= 10) begin
            $display("ERROR %s: %0d / %0d gave %0d, expected %0d", name, n, d, got, n / d);
        end
    endtask

    // The ratio form takes its divisor only in the start cycle, and its quotient is read in the next start cycle,
    // with the next operands already on the inputs.
    task automatic divide_ratio(input logic [QB+DB-1:0] n, input logic [DB-1:0] d);
        @(negedge clk);
        start = 1'b1;
        numerator = n;
        divisor = d;
        @(negedge clk);
        start = 1'b0;
        numerator = 'x;
        divisor = ~d;
        repeat (CYCLES - 1) @(negedge clk);
        #1;
        if (!done_ratio) begin
            report("ratio not done", n, d, quotient_ratio);
        end
        start = 1'b1;
        numerator = ~n;
        #1;
        if (quotient_ratio != QB'(n / d)) begin
            report("ratio", n, d, quotient_ratio);
        end
        start = 1'b0;
        cases++;
    endtask

    // The centroid forms take their operands in the load cycle and hold the divisor until done. The upper digits
    // must be final in the last step's cycle.
    task automatic divide_centroid(input logic [QB+DB-1:0] n, input logic [DB-1:0] d);
        @(negedge clk);
        load = 1'b1;
        numerator = n;
        divisor = d;
        @(negedge clk);
        load = 1'b0;
        numerator = 'x;
        repeat (CYCLES - 1) @(negedge clk);
        #1;
        if (high_plain != (QB - 4)'(n / d >> 4)) begin
            report("upper digits", n, d, {high_plain, 4'b0000});
        end
        @(negedge clk);
        #1;
        if (!done_held || quotient_held != QB'(n / d)) begin
            report("held", n, d, quotient_held);
        end
        if (!done_plain || quotient_plain != QB'(n / d)) begin
            report("plain", n, d, quotient_plain);
        end
        cases++;
    endtask

    // Operands whose quotient fits: the numerator's upper part is below the divisor, and for the ratio form it
    // has START_BITS bits.
    function automatic logic [QB+DB-1:0] random_numerator(input logic [DB-1:0] d, input int upper_bits);
        longint upper_range;
        logic [63:0] draw;
        upper_range = (upper_bits < DB && d > (longint'(1) << upper_bits)) ? (longint'(1) << upper_bits) : d;
        draw = {$urandom, $urandom};
        return {DB'(draw[63:32] % upper_range), QB'(draw[31:0])};
    endfunction

    function automatic logic [DB-1:0] random_divisor();
        logic [DB-1:0] d;
        int shift;
        // Every divisor size is drawn equally often.
        shift = $urandom_range(0, DB - 1);
        d = DB'($urandom) >> shift;
        return (d == '0) ? DB'(1) : d;
    endfunction

    initial begin
        load = 1'b0;
        start = 1'b0;
        numerator = '0;
        divisor = DB'(1);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        if (RANDOM_CASES == 0) begin
            for (longint d = 1; d < (longint'(1) << DB); d++) begin
                for (longint upper = 0; upper < d; upper++) begin
                    for (longint lower = 0; lower < (longint'(1) << QB); lower++) begin
                        divide_centroid({DB'(upper), QB'(lower)}, DB'(d));
                        if (upper < (longint'(1) << START_BITS)) begin
                            divide_ratio({DB'(upper), QB'(lower)}, DB'(d));
                        end
                    end
                end
            end
        end else begin
            repeat (RANDOM_CASES) begin
                logic [DB-1:0] d;
                d = random_divisor();
                divide_centroid(random_numerator(d, DB), d);
                divide_ratio(random_numerator(d, START_BITS), d);
            end
        end

        if (errors == 0) begin
            $display("div_radix16_sweep_tb %0d/%0d bits: %0d divisions, PASS", QB, DB, cases);
        end else begin
            $display("div_radix16_sweep_tb %0d/%0d bits: %0d errors in %0d divisions, FAIL", QB, DB, errors, cases);
        end
        $finish;
    end

endmodule
