// Unsigned radix-16 iterative divider, four quotient bits per cycle from two chained radix-4 steps.
module div_radix16 #(
    parameter int QUOTIENT_BITS = 16,    // a multiple of 4, at least 8
    parameter int DIVISOR_BITS  = 16,
    parameter bit STEP_AT_START = 1'b1,  // one step in the start cycle on the inputs, the last one after done
    parameter int START_BITS    = 8,     // with STEP_AT_START, the numerator's upper width, at most DIVISOR_BITS - 3
    parameter bit HOLD_QUOTIENT = 1'b0   // the last step writes an output register, so a load may share its cycle
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  test_mode,
    input  logic                                  load,            // unused with STEP_AT_START
    input  logic                                  start,
    input  logic [QUOTIENT_BITS+DIVISOR_BITS-1:0] numerator,       // taken with load, or read in the start cycle
    input  logic [DIVISOR_BITS-1:0]               divisor,         // held from start until done, or read at start
    input  logic [DIVISOR_BITS+1:0]               divisor_triple,  // 3 x divisor, held like it, without STEP_AT_START
    output logic [QUOTIENT_BITS-1:0]              quotient,
    output logic [QUOTIENT_BITS-5:0]              quotient_high,   // quotient without its last digit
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

    // The quotient only fits when the numerator's upper DIVISOR_BITS are below the divisor. The caller
    // checks that where it can happen, and the result is then meaningless.
    logic [DIVISOR_BITS-1:0]  remainder;
    logic [QUOTIENT_BITS-1:0] shift;     // numerator bits still to come, quotient bits shifted in below
    logic [COUNT_BITS-1:0]    count;
    logic                     running;

    // DIVISOR MULTIPLES
    // The steady steps run on registers. Without STEP_AT_START the load cycle is the start cycle, the first steps
    // run in the next, and the caller holds the divisor and 3 x divisor in registers of its own. With it the
    // divisor arrives only in the start cycle, which takes it and its triple into registers here.
    logic [DIVISOR_BITS-1:0] divisor_held;
    logic [DIVISOR_BITS+1:0] triple_held;

    if (STEP_AT_START) begin : g_own_divisor
        logic                    operand_clk;
        logic [DIVISOR_BITS+1:0] triple;

        clk_gate u_operand_gate (
            .clk(clk),
            .enable(start),
            .test_mode(test_mode),
            .gclk(operand_clk)
        );

        always_ff @(posedge operand_clk) begin
            divisor_held <= divisor;
            triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end

        assign triple_held = triple;
    end else begin : g_caller_divisor
        assign divisor_held = divisor;
        assign triple_held = divisor_triple;
    end

    // TWO RADIX-4 STEPS
    // Synthesis maps each step on its own, so that its comparators keep their depth whatever the rest of the
    // design leaves as slack.
    logic [DIVISOR_BITS-1:0] step_remainder [3];
    logic [3:0]              digits;

    assign step_remainder[0] = remainder;

    for (genvar k = 0; k < 2; k++) begin : g_step
        div_radix4_step #(
            .DIVISOR_BITS(DIVISOR_BITS)
        ) u_step (
            .remainder(step_remainder[k]),
            .numerator_bits(shift[QUOTIENT_BITS-1-2*k -: 2]),
            .divisor(divisor_held),
            .divisor_triple(triple_held),
            .remainder_next(step_remainder[k+1]),
            .digit(digits[3-2*k -: 2])
        );
    end

    // START-CYCLE STEP
    // The numerator's upper part has START_BITS bits, so the start cycle's partial is narrow and a divisor with a
    // bit above it fits no candidate. Its 3d candidate goes through one carry-save row, because the triple is not
    // yet formed. The start cycle runs a single step, so the divisor read register feeds one compare-subtract only.
    logic [DIVISOR_BITS-1:0]  start_remainder;
    logic [QUOTIENT_BITS-1:0] start_shift;
    logic [1:0]               start_digit;

    if (STEP_AT_START) begin : g_start_step
        localparam int N = START_BITS + 2;   // partial width
        localparam int NW = N + 3;

        logic [N-1:0]  partial;
        logic [NW-1:0] partial_w;
        logic [NW-1:0] narrow_1;
        logic [NW-1:0] narrow_2;
        logic          divisor_wide;
        logic [NW-1:0] diff_1;
        logic [NW-1:0] diff_2;
        logic [NW-1:0] diff_3;
        logic [NW-1:0] csa_sum;
        logic [NW-1:0] csa_carry;
        logic [NW:0]   diff_3_wide;
        logic          below_1;
        logic          below_2;
        logic          below_3;
        logic [N-1:0]  low_pick;
        logic [N-1:0]  high_pick;

        assign start_shift = numerator[QUOTIENT_BITS-1:0];
        assign partial = {numerator[QUOTIENT_BITS+START_BITS-1:QUOTIENT_BITS], start_shift[QUOTIENT_BITS-1 -: 2]};
        assign partial_w = {3'b000, partial};
        assign narrow_1 = {3'b000, divisor[N-1:0]};
        assign narrow_2 = {2'b00, divisor[N-1:0], 1'b0};
        assign divisor_wide = |divisor[DIVISOR_BITS-1:N];
        assign diff_1 = partial_w - narrow_1;
        assign diff_2 = partial_w - narrow_2;

        // partial - d - 2d through one carry-save row
        assign csa_sum = partial_w ^ ~narrow_1 ^ ~narrow_2;
        assign csa_carry = {(partial_w[NW-2:0] & ~narrow_1[NW-2:0]) | (partial_w[NW-2:0] & ~narrow_2[NW-2:0]) |
                            (~narrow_1[NW-2:0] & ~narrow_2[NW-2:0]), 1'b1};
        assign diff_3_wide = {csa_sum, 1'b1} + {csa_carry, 1'b1};
        assign diff_3 = diff_3_wide[NW:1];

        // below_3 is read only when partial >= 2d, which no wide divisor reaches.
        assign below_1 = divisor_wide | diff_1[NW-1];
        assign below_2 = divisor_wide | diff_2[NW-1];
        assign below_3 = diff_3[NW-1];
        assign low_pick = below_1 ? partial : diff_1[N-1:0];
        assign high_pick = below_3 ? diff_2[N-1:0] : diff_3[N-1:0];
        assign start_remainder = DIVISOR_BITS'(below_2 ? low_pick : high_pick);
        assign start_digit = {~below_2, below_2 ? ~below_1 : ~below_3};
    end else begin : g_no_start_step
        assign start_remainder = '0;
        assign start_shift = '0;
        assign start_digit = 2'b00;
    end

    // DATAPATH
    logic                     step_enable;
    logic                     step_clk;
    logic [DIVISOR_BITS-1:0]  remainder_next;
    logic [QUOTIENT_BITS-1:0] shift_next;

    assign step_enable = (load & ~STEP_AT_START) | start | running;

    always_comb begin
        if (load && !STEP_AT_START) begin
            remainder_next = numerator[QUOTIENT_BITS+DIVISOR_BITS-1:QUOTIENT_BITS];
            shift_next = numerator[QUOTIENT_BITS-1:0];
        end else if (start && STEP_AT_START) begin
            remainder_next = start_remainder;
            shift_next = {start_shift[QUOTIENT_BITS-3:0], start_digit};
        end else begin
            remainder_next = step_remainder[2];
            shift_next = {shift[QUOTIENT_BITS-5:0], digits};
        end
    end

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

    // The upper digits are final in the last step's cycle, a cycle before done, and sit in the shift register's
    // lower bits until that step. In earlier cycles, and after a load with HOLD_QUOTIENT, quotient_high carries no
    // result.
    assign quotient_high = running ? shift[QUOTIENT_BITS-5:0] : shift[QUOTIENT_BITS-1:4];

    // QUOTIENT
    if (HOLD_QUOTIENT) begin : g_held_quotient
        logic                     last_step;
        logic                     held_clk;
        logic [QUOTIENT_BITS-1:0] held;

        assign last_step = running & (count == '0);

        clk_gate u_held_gate (
            .clk(clk),
            .enable(last_step),
            .test_mode(test_mode),
            .gclk(held_clk)
        );

        always_ff @(posedge held_clk) begin
            held <= {shift[QUOTIENT_BITS-5:0], digits};
        end

        assign quotient = held;
    end else if (STEP_AT_START) begin : g_last_step
        // The last step runs on the registers once the count has ended, and its digit goes straight out. The
        // registers hold until the next start, so the quotient is valid through that start cycle.
        assign quotient = {shift[QUOTIENT_BITS-3:0], digits[3:2]};
    end else begin : g_shift_quotient
        assign quotient = shift;
    end

    assign done = ~running & ~start;
    assign ending = ~start & (~running | (count <= COUNT_BITS'(1)));

endmodule

// One radix-4 step of the divider: the next remainder and the quotient digit.
module div_radix4_step #(
    parameter int DIVISOR_BITS = 16
) (
    input  logic [DIVISOR_BITS-1:0] remainder,
    input  logic [1:0]              numerator_bits,  // the next two numerator bits, shifted in below
    input  logic [DIVISOR_BITS-1:0] divisor,
    input  logic [DIVISOR_BITS+1:0] divisor_triple,
    output logic [DIVISOR_BITS-1:0] remainder_next,
    output logic [1:0]              digit
);

    localparam int W = DIVISOR_BITS + 3;
    localparam int CW = W + 2;

    // Carry out of x + y from a tree of generate and propagate pairs, so that a sign does not wait for a ripple
    // chain. Bit 0 of both operands is the carry in.
    function automatic logic carry_out(input logic [CW-1:0] x, input logic [CW-1:0] y);
        logic [CW-1:0] g;
        logic [CW-1:0] p;
        int count;
        g = x & y;
        p = x | y;
        count = CW;
        while (count > 1) begin
            for (int j = 0; j < count / 2; j++) begin
                g[j] = g[2*j+1] | (p[2*j+1] & g[2*j]);
                p[j] = p[2*j+1] & p[2*j];
            end
            if (count % 2 == 1) begin
                g[count/2] = g[count-1];
                p[count/2] = p[count-1];
            end
            count = (count + 1) / 2;
        end
        return g[0];
    endfunction

    function automatic logic at_least(input logic [W-1:0] a, input logic [W-1:0] b);
        return carry_out({a, 2'b10}, {~b, 2'b10});
    endfunction

    logic [DIVISOR_BITS+1:0] partial;
    logic [W-1:0]            partial_w;
    logic [W-1:0]            divisor_1;
    logic [W-1:0]            divisor_2;
    logic [W-1:0]            divisor_3;
    logic [DIVISOR_BITS-1:0] diff_1;
    logic [DIVISOR_BITS-1:0] diff_2;
    logic [DIVISOR_BITS-1:0] diff_3;
    logic                    below_1;
    logic                    below_2;
    logic                    below_3;
    logic [DIVISOR_BITS-1:0] low_pick;
    logic [DIVISOR_BITS-1:0] high_pick;

    assign partial = {remainder, numerator_bits};
    assign partial_w = {1'b0, partial};
    assign divisor_1 = {3'b000, divisor};
    assign divisor_2 = {2'b00, divisor, 1'b0};
    assign divisor_3 = {1'b0, divisor_triple};

    // A candidate is picked only when it is below d, so 16 bits of each difference suffice. The signs come from
    // comparators of their own, since a difference's carry chain is the longest path of the step.
    assign diff_1 = partial[DIVISOR_BITS-1:0] - divisor_1[DIVISOR_BITS-1:0];
    assign diff_2 = partial[DIVISOR_BITS-1:0] - divisor_2[DIVISOR_BITS-1:0];
    assign diff_3 = partial[DIVISOR_BITS-1:0] - divisor_3[DIVISOR_BITS-1:0];

    // The candidates are ordered (partial >= 3d implies partial >= 2d), so two levels of 2:1 selection on the raw
    // signs replace a priority chain.
    assign below_1 = ~at_least(partial_w, divisor_1);
    assign below_2 = ~at_least(partial_w, divisor_2);
    assign below_3 = ~at_least(partial_w, divisor_3);
    assign low_pick = below_1 ? partial[DIVISOR_BITS-1:0] : diff_1;
    assign high_pick = below_3 ? diff_2 : diff_3;
    assign remainder_next = below_2 ? low_pick : high_pick;
    assign digit = {~below_2, below_2 ? ~below_1 : ~below_3};

endmodule
