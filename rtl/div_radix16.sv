// Unsigned radix-16 iterative divider, four quotient bits per cycle from two chained radix-4 steps.
module div_radix16 #(
    parameter int QUOTIENT_BITS  = 16,    // a multiple of 4, at least 8
    parameter int DIVISOR_BITS   = 16,
    parameter bit STEP_AT_START  = 1'b1,  // the first steps run in the start cycle
    parameter bit TRIPLE_DIVISOR = 1'b0   // 3 x divisor comes from the caller's register
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  test_mode,
    input  logic                                  load,
    input  logic                                  start,
    input  logic [QUOTIENT_BITS+DIVISOR_BITS-1:0] numerator,       // taken with load
    input  logic [DIVISOR_BITS-1:0]               divisor,         // held from start until done
    input  logic [DIVISOR_BITS+1:0]               divisor_triple,  // with TRIPLE_DIVISOR, held like divisor
    output logic [QUOTIENT_BITS-1:0]              quotient,
    output logic                                  done,
    output logic                                  ending           // done within two cycles
);

    function automatic int width_of(int value);
        int bits;
        bits = 1;
        while ((1 << bits) < value) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    localparam int CYCLES = QUOTIENT_BITS / 4;
    localparam int RUN_CYCLES = STEP_AT_START ? CYCLES - 1 : CYCLES;
    localparam int COUNT_BITS = width_of(RUN_CYCLES);
    localparam int W = DIVISOR_BITS + 3;

    // The quotient only fits when the numerator's upper DIVISOR_BITS are below the divisor. The caller
    // checks that where it can happen, and the result is then meaningless.
    logic [DIVISOR_BITS-1:0]  remainder;
    logic [QUOTIENT_BITS-1:0] shift;     // numerator bits still to come, quotient bits shifted in below
    logic [COUNT_BITS-1:0]    count;
    logic                     running;

    // STEP OPERANDS
    // The steps always run on the registers, so that no start multiplexer stands in front of them. Without
    // STEP_AT_START the load cycle is the start cycle and the first steps run in the next. With it the numerator
    // must be loaded in an earlier cycle, and the divisor is first used in the start cycle.
    logic [DIVISOR_BITS-1:0]  step_remainder [3];
    logic [QUOTIENT_BITS-1:0] step_shift;
    logic [3:0]               digits;
    logic [W-1:0]             divisor_1;
    logic [W-1:0]             divisor_2;
    logic [W-1:0]             divisor_3;

    assign step_remainder[0] = remainder;
    assign step_shift = shift;

    assign divisor_1 = {3'b000, divisor};
    assign divisor_2 = {2'b00, divisor, 1'b0};
    assign divisor_3 = {1'b0, divisor_triple};

    // TWO RADIX-4 STEPS
    for (genvar k = 0; k < 2; k++) begin : g_step
        logic [DIVISOR_BITS+1:0] partial;
        logic [W-1:0]            partial_w;
        logic [W-1:0]            diff_1;
        logic [W-1:0]            diff_2;
        logic [W-1:0]            diff_3;
        logic [1:0]              digit;
        logic [DIVISOR_BITS-1:0] remainder_out;

        assign partial = {step_remainder[k], step_shift[QUOTIENT_BITS-1-2*k -: 2]};
        assign partial_w = {1'b0, partial};
        assign diff_1 = partial_w - divisor_1;
        assign diff_2 = partial_w - divisor_2;

        if (TRIPLE_DIVISOR) begin : g_triple
            assign diff_3 = partial_w - divisor_3;
        end else begin : g_carry_save
            // partial - d - 2d through one carry-save row, so that 3d needs no carry chain of its own
            logic [W-1:0] csa_sum;
            logic [W-1:0] csa_carry;
            logic [W:0]   diff_3_wide;

            assign csa_sum = partial_w ^ ~divisor_1 ^ ~divisor_2;
            assign csa_carry = {(partial_w[W-2:0] & ~divisor_1[W-2:0]) | (partial_w[W-2:0] & ~divisor_2[W-2:0]) |
                                (~divisor_1[W-2:0] & ~divisor_2[W-2:0]), 1'b1};
            assign diff_3_wide = {csa_sum, 1'b1} + {csa_carry, 1'b1};
            assign diff_3 = diff_3_wide[W:1];
        end

        // DIGIT SELECT
        // The candidates are ordered (partial >= 3d implies partial >= 2d), so two levels of 2:1 selection on
        // the raw signs replace a priority chain.
        logic below_1;
        logic below_2;
        logic below_3;
        logic [DIVISOR_BITS-1:0] low_pick;
        logic [DIVISOR_BITS-1:0] high_pick;

        assign below_1 = diff_1[W-1];
        assign below_2 = diff_2[W-1];
        assign below_3 = diff_3[W-1];
        assign low_pick = below_1 ? partial[DIVISOR_BITS-1:0] : diff_1[DIVISOR_BITS-1:0];
        assign high_pick = below_3 ? diff_2[DIVISOR_BITS-1:0] : diff_3[DIVISOR_BITS-1:0];
        assign remainder_out = below_2 ? low_pick : high_pick;
        assign digit[1] = ~below_2;
        assign digit[0] = below_2 ? ~below_1 : ~below_3;

        assign step_remainder[k+1] = remainder_out;
        assign digits[3-2*k -: 2] = digit;
    end

    // DATAPATH
    logic                     step_enable;
    logic                     step_clk;
    logic [DIVISOR_BITS-1:0]  remainder_next;
    logic [QUOTIENT_BITS-1:0] shift_next;

    assign step_enable = load | start | running;
    assign remainder_next = load ? numerator[QUOTIENT_BITS+DIVISOR_BITS-1:QUOTIENT_BITS] : step_remainder[2];
    assign shift_next = load ? numerator[QUOTIENT_BITS-1:0] : {step_shift[QUOTIENT_BITS-5:0], digits};

    clk_gate u_step_gate (
        .clk(clk),
        .enable(step_enable),
        .test_mode(test_mode),
        .gclk(step_clk)
    );

    always_ff @(posedge step_clk) begin
        remainder <= remainder_next;
        shift <= shift_next;
    end

    // CYCLE COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count <= '0;
        end else if (start) begin
            running <= 1'b1;
            count <= COUNT_BITS'(RUN_CYCLES - 1);
        end else if (running) begin
            running <= (count != '0);
            count <= count - 1'b1;
        end
    end

    assign quotient = shift;
    assign done = ~running & ~start;
    assign ending = ~start & (~running | (count <= COUNT_BITS'(1)));

endmodule
