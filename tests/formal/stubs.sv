// Free memories and an open clock gate for proofs on run_label alone.

// Read data is free in every cycle, which covers any content and any read timing of the macros.
module sram_2p_512x32 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data
);

    (* anyseq *) logic [31:0] free_data;

    always_ff @(posedge clk) begin
        rd_data <= free_data;
    end

endmodule

module sram_2p_256x16 (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [15:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [15:0] wr_data
);

    (* anyseq *) logic [15:0] free_data;

    always_ff @(posedge clk) begin
        rd_data <= free_data;
    end

endmodule

// The gate's enable is high in every cycle in which a flop behind it changes, so an open gate gives the same logic.
module clk_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    assign gclk = clk;

endmodule
