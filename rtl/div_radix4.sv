// Unsigned radix-4 iterative divider, two quotient bits per cycle.
module div_radix4 #(
    parameter int QUOTIENT_BITS = 16,   // even
    parameter int DIVISOR_BITS  = 16
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  test_mode,
    input  logic                                  start,
    input  logic [QUOTIENT_BITS+DIVISOR_BITS-1:0] numerator,   // taken with start
    input  logic [DIVISOR_BITS-1:0]               divisor,     // held from start until done
    output logic [QUOTIENT_BITS-1:0]              quotient,
    output logic                                  done,
    output logic                                  ending       // done within two cycles
);

    function automatic int width_of(int value);
        int bits;
        bits = 1;
        while ((1 << bits) < value) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    localparam int STEPS = QUOTIENT_BITS / 2;
    localparam int COUNT_BITS = width_of(STEPS);
    localparam int W = DIVISOR_BITS + 3;

    // The quotient only fits when the numerator's upper DIVISOR_BITS are below the divisor. The caller
    // checks that where it can happen, and the result is then meaningless.
    logic [DIVISOR_BITS-1:0]  remainder;
    logic [QUOTIENT_BITS-1:0] shift;     // numerator bits still to come, quotient bits shifted in below
    logic [COUNT_BITS-1:0]    count;
    logic                     running;

    // ONE RADIX-4 STEP
    // The first step runs in the start cycle, straight on the caller's numerator and divisor.
    logic [DIVISOR_BITS-1:0]  step_remainder;
    logic [QUOTIENT_BITS-1:0] step_shift;
    logic [DIVISOR_BITS+1:0]  partial;
    logic [W-1:0]             partial_w;
    logic [W-1:0]             divisor_1;
    logic [W-1:0]             divisor_2;
    logic [W-1:0]             diff_1;
    logic [W-1:0]             diff_2;
    logic [W-1:0]             diff_3;
    logic [1:0]               digit;
    logic [DIVISOR_BITS-1:0]  remainder_next;

    assign step_remainder = start ? numerator[QUOTIENT_BITS+DIVISOR_BITS-1:QUOTIENT_BITS] : remainder;
    assign step_shift = start ? numerator[QUOTIENT_BITS-1:0] : shift;
    assign partial = {step_remainder, step_shift[QUOTIENT_BITS-1:QUOTIENT_BITS-2]};
    assign partial_w = {1'b0, partial};
    assign divisor_1 = {3'b000, divisor};
    assign divisor_2 = {2'b00, divisor, 1'b0};
    assign diff_1 = partial_w - divisor_1;
    assign diff_2 = partial_w - divisor_2;

    // partial - d - 2d through one carry-save row, so that 3d needs no carry chain of its own
    logic [W-1:0] csa_sum;
    logic [W-1:0] csa_carry;
    logic [W:0]   diff_3_wide;

    assign csa_sum = partial_w ^ ~divisor_1 ^ ~divisor_2;
    assign csa_carry = {(partial_w[W-2:0] & ~divisor_1[W-2:0]) | (partial_w[W-2:0] & ~divisor_2[W-2:0]) |
                        (~divisor_1[W-2:0] & ~divisor_2[W-2:0]), 1'b1};
    assign diff_3_wide = {csa_sum, 1'b1} + {csa_carry, 1'b1};
    assign diff_3 = diff_3_wide[W:1];

    always_comb begin
        if (!diff_3[W-1]) begin
            digit = 2'd3;
            remainder_next = diff_3[DIVISOR_BITS-1:0];
        end else if (!diff_2[W-1]) begin
            digit = 2'd2;
            remainder_next = diff_2[DIVISOR_BITS-1:0];
        end else if (!diff_1[W-1]) begin
            digit = 2'd1;
            remainder_next = diff_1[DIVISOR_BITS-1:0];
        end else begin
            digit = 2'd0;
            remainder_next = partial[DIVISOR_BITS-1:0];
        end
    end

    // DATAPATH
    logic step_enable;
    logic step_clk;

    assign step_enable = start | running;

    clk_gate u_step_gate (
        .clk(clk),
        .enable(step_enable),
        .test_mode(test_mode),
        .gclk(step_clk)
    );

    always_ff @(posedge step_clk) begin
        remainder <= remainder_next;
        shift <= {step_shift[QUOTIENT_BITS-3:0], digit};
    end

    // STEP COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count <= '0;
        end else if (start) begin
            running <= 1'b1;
            count <= COUNT_BITS'(STEPS - 2);
        end else if (running) begin
            running <= (count != '0);
            count <= count - 1'b1;
        end
    end

    assign quotient = shift;
    assign done = ~running & ~start;
    assign ending = ~start & (~running | (count <= COUNT_BITS'(1)));

endmodule
