// Latch clock gate for proofs on units whose storage is clocked only through its gate.
module clk_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    logic open_gate;

    always_latch begin
        if (!clk) begin
            open_gate = enable | test_mode;
        end
    end

    assign gclk = clk & open_gate;

endmodule
