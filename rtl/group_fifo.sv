// Thresholded pixel groups between the pixel FIFO and run_cut.
module group_fifo #(
    parameter int GROUP_DEPTH = 64   // stored words behind the head register
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [7:0]  threshold,

    // PIXEL FIFO
    input  logic        fifo_valid,
    output logic        fifo_pop,
    input  logic [66:0] fifo_data,

    // HEAD
    output logic        head_valid,
    input  logic        head_pop,
    output logic [10:0] head_word,   // lost, sof, row start, lit[7:0]

    output logic        busy
);

    localparam int INDEX = (GROUP_DEPTH > 1) ? $clog2(GROUP_DEPTH) : 1;
    localparam int COUNT = $clog2(GROUP_DEPTH + 1);

    // STORAGE STATE
    logic [INDEX-1:0] wr_index;
    logic [INDEX-1:0] rd_index;
    logic [COUNT-1:0] count;         // stored words, the head not counted
    logic             empty;
    logic             full;

    assign empty = (count == COUNT'(0));
    assign full = (count == COUNT'(GROUP_DEPTH));

    // THRESHOLD
    // A row start is compared with the register and sets the threshold of the words after it.
    logic [7:0]  row_threshold;
    logic [7:0]  word_threshold;
    logic        row_start;
    logic [7:0]  lit;
    logic [10:0] word;

    assign fifo_pop = fifo_valid & ~full;
    assign row_start = fifo_data[64];
    assign word_threshold = row_start ? threshold : row_threshold;

    for (genvar i = 0; i < 8; i++) begin : compare
        assign lit[i] = (fifo_data[8 * i +: 8] >= word_threshold);
    end

    assign word = {fifo_data[66:64], lit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_threshold <= 8'd0;
        end else if (fifo_pop & row_start) begin
            row_threshold <= threshold;
        end
    end

    // WRITE AND READ
    // A word that finds the storage empty and the head free or leaving goes straight to the head, so that run_cut
    // sees it in the cycle after the pop from the pixel FIFO.
    logic to_head;
    logic store;
    logic load;

    assign to_head = fifo_pop & empty & (~head_valid | head_pop);
    assign store = fifo_pop & ~to_head;
    assign load = head_pop & ~empty;

    function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
        next_index = (index == INDEX'(GROUP_DEPTH - 1)) ? INDEX'(0) : index + INDEX'(1);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_index <= '0;
            rd_index <= '0;
            count <= '0;
        end else begin
            if (store) begin
                wr_index <= next_index(wr_index);
            end
            if (load) begin
                rd_index <= next_index(rd_index);
            end
            count <= count + COUNT'(store) - COUNT'(load);
        end
    end

    // STORAGE
    logic [10:0] storage [GROUP_DEPTH];

    for (genvar k = 0; k < GROUP_DEPTH; k++) begin : entry
        logic entry_clk;

        clk_gate u_clk_gate (
            .clk(clk),
            .enable(store && (wr_index == INDEX'(k))),
            .test_mode(test_mode),
            .gclk(entry_clk)
        );

        logic [10:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= word;
        end

        assign storage[k] = stored;
    end

    // HEAD
    logic head_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= to_head | load | (head_valid & ~head_pop);
        end
    end

    clk_gate u_head_gate (
        .clk(clk),
        .enable(to_head | load),
        .test_mode(test_mode),
        .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_word <= to_head ? word : storage[rd_index];
    end

    // A stored word always has one in the head ahead of it.
    assign busy = head_valid;

endmodule
