// Pixel FIFO from clk_pix to clk_core.
module pix_fifo #(
    parameter int DEPTH = 8           // words, a power of two
) (
    // WRITE SIDE, clk_pix
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        push,
    input  logic [66:0] push_data,
    output logic        full,

    // READ SIDE, clk_core
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        test_mode,
    output logic        valid,
    input  logic        pop,
    output logic [66:0] pop_data,
    output logic        busy
);

    localparam int INDEX = $clog2(DEPTH);

    // WRITE POINTER
    // The Gray pointer's top bit is the binary pointer's, so only the low binary bits have registers of their
    // own: two equal registers would be merged by synthesis under either name.
    logic [INDEX-1:0] wr_low;   // binary pointer below its top bit
    logic [INDEX:0]   wr_bin;
    logic [INDEX:0]   wr_bin_next;
    logic [INDEX:0]   wr_gray;  // feeds the read-side synchronizers directly
    logic [INDEX:0]   rd_gray_sync;

    assign wr_bin = {wr_gray[INDEX], wr_low};
    assign wr_bin_next = wr_bin + (INDEX + 1)'(1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_low  <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_low  <= wr_bin_next[INDEX-1:0];
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    assign full = (wr_gray == {~rd_gray_sync[INDEX:INDEX-1], rd_gray_sync[INDEX-2:0]});

    // STORAGE
    // Each word has its own gated clock, so a word is only clocked when it is written and stays
    // still while the read side may be sampling it.
    logic [66:0] storage [DEPTH];

    for (genvar k = 0; k < DEPTH; k++) begin : word
        logic word_clk;

        clk_gate u_clk_gate (
            .clk(wr_clk),
            .enable(push && (wr_bin[INDEX-1:0] == k)),
            .test_mode(test_mode),
            .gclk(word_clk)
        );

        logic [66:0] stored;

        always_ff @(posedge word_clk) begin
            stored <= push_data;
        end

        assign storage[k] = stored;
    end

    // READ POINTER
    // As on the write side, the top bit is the Gray pointer's.
    logic [INDEX-1:0] rd_low;   // binary pointer below its top bit
    logic [INDEX:0]   rd_bin;
    logic [INDEX:0]   rd_bin_next;
    logic [INDEX:0]   rd_gray;  // feeds the write-side synchronizers directly
    logic [INDEX:0]   wr_gray_sync;
    logic [INDEX:0]   wr_gray_seen;   // one register past the synchronizers

    assign rd_bin = {rd_gray[INDEX], rd_low};
    assign rd_bin_next = rd_bin + (INDEX + 1)'(1);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_low  <= '0;
            rd_gray <= '0;
        end else if (pop) begin
            rd_low  <= rd_bin_next[INDEX-1:0];
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // A pixel reset steps wr_gray back to 0 in one jump, which the synchronizers can take bit by bit.
    // rst_pix_n reaches u_rst_path_core within its 8 ns bound, less than a clk_core period after the jump
    // reaches these synchronizers, and clears this side at the second edge after, or the third when it
    // lands in the first stage's window. Either is no later than the third edge after the jump, the
    // soonest that this register lets any bit of it reach valid, so the read side never pops on it.
    // A core reset clears this side at once and the write side within three clk_pix edges, before this
    // side's release at the 50 ns minimum, so the synchronizers then see only 0 and Gray steps.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
        end else begin
            wr_gray_seen <= wr_gray_sync;
        end
    end

    assign valid = (rd_gray != wr_gray_seen);
    assign busy = valid;

    // The word is only used in a cycle in which the synchronized write pointer shows it.
    assign pop_data = storage[rd_bin[INDEX-1:0]];

    // POINTER SYNCHRONIZERS
    for (genvar k = 0; k <= INDEX; k++) begin : u_sync_wr_ptr
        sync_2ff u_sync (
            .clk(rd_clk),
            .rst_n(rd_rst_n),
            .d(wr_gray[k]),
            .q(wr_gray_sync[k])
        );
    end

    for (genvar k = 0; k <= INDEX; k++) begin : u_sync_rd_ptr
        sync_2ff u_sync (
            .clk(wr_clk),
            .rst_n(wr_rst_n),
            .d(rd_gray[k]),
            .q(rd_gray_sync[k])
        );
    end

endmodule
