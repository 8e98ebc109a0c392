// Reset synchronizer with asynchronous assertion and synchronous release of its own reset.
module rst_sync (
    input  logic clk,
    input  logic rst_in_n,      // this clock's own reset
    input  logic rst_other_n,   // another clock's reset, or 1
    input  logic test_mode,     // hands the raw resets through for scan
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // The other reset enters as data, so it asserts and releases rst_out_n only at an edge of clk.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= rst_other_n;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? (rst_in_n & rst_other_n) : stage2;

endmodule
