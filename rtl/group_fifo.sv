// Thresholded pixel groups between the pixel FIFO and run_cut, with stretches of unlit groups kept as counts.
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
    output logic        head_pair,       // a run word with two or more groups left
    input  logic        head_pop,
    input  logic        head_pop_two,    // with head_pop, both groups of a pair
    output logic [10:0] head_word,       // lost, sof, row start, lit[7:0]

    output logic        busy
);

    localparam int SLOTS = GROUP_DEPTH - 1;   // the newest word waits in the tail register
    localparam int INDEX = (SLOTS > 1) ? $clog2(SLOTS) : 1;
    localparam int COUNT = $clog2(GROUP_DEPTH + 1);

    // STORAGE STATE
    logic [INDEX-1:0] wr_index;
    logic [INDEX-1:0] rd_index;
    logic [COUNT-1:0] count;         // stored words with the tail, the head not counted
    logic             empty;
    logic             full;
    logic             tail_only;

    assign empty = (count == COUNT'(0));
    assign full = (count == COUNT'(GROUP_DEPTH));
    assign tail_only = (count == COUNT'(1));

    // THRESHOLD
    // A row start is compared with the register and sets the threshold of the words after it.
    logic [7:0]  row_threshold;
    logic [7:0]  word_threshold;
    logic        row_start;
    logic [7:0]  lit;

    assign fifo_pop = fifo_valid & ~full;
    assign row_start = fifo_data[64];
    assign word_threshold = row_start ? threshold : row_threshold;

    for (genvar i = 0; i < 8; i++) begin : compare
        assign lit[i] = (fifo_data[8 * i +: 8] >= word_threshold);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_threshold <= 8'd0;
        end else if (fifo_pop & row_start) begin
            row_threshold <= threshold;
        end
    end

    // WORD
    // Word: run, lost, sof, row start, then lit[7:0] for a group. A run word of n groups with no flag, all unlit or
    // all lit, holds 0, 0, lit, n - 1 instead. An unlit group with no flag is a run word of one group as it stands.
    logic        unlit;
    logic        lit_all;
    logic        run;
    logic [11:0] word;

    assign unlit = (lit == 8'd0) & (fifo_data[66:64] == 3'd0);
    assign lit_all = (lit == 8'hff) & (fifo_data[66:64] == 3'd0);
    assign run = unlit | lit_all;
    assign word = {run, fifo_data[66:65], fifo_data[64] | lit_all, lit & {8{~lit_all}}};

    // HEAD STATE
    logic [11:0] head;
    logic        head_done;      // the head's last group is taken
    logic        count_down;

    assign head_done = head_pop & (~head[11] | (head[7:0] == 8'd0) | (head_pop_two & (head[7:0] == 8'd1)));
    assign count_down = head_pop & ~head_done;

    // WRITE AND READ
    // A word that finds the storage empty and the head free or leaving goes straight to the head, so that run_cut
    // sees it in the cycle after the pop from the pixel FIFO. An unlit or a fully lit group merges into a tail of its
    // kind only while that word stays behind the head, because a merge into the word that moves to the head at the
    // same edge is lost.
    logic [11:0] tail;           // the newest word
    logic        to_head;
    logic        merge;
    logic        store;
    logic        load;
    logic        keep;           // the tail moves into the storage
    logic        advance;        // the head takes the oldest slot

    assign load = head_done & ~empty;
    assign to_head = fifo_pop & empty & (~head_valid | head_done);
    assign merge = fifo_pop & run & ~empty & tail[11] & (tail[8] == lit_all) & (tail[7:0] != 8'hff)
                 & ~(load & tail_only);
    assign store = fifo_pop & ~to_head & ~merge;
    assign keep = store & ~empty & ~(load & tail_only);
    assign advance = load & ~tail_only;

    function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
        next_index = (index == INDEX'(SLOTS - 1)) ? INDEX'(0) : index + INDEX'(1);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_index <= '0;
            rd_index <= '0;
            count <= '0;
        end else begin
            if (keep) begin
                wr_index <= next_index(wr_index);
            end
            if (advance) begin
                rd_index <= next_index(rd_index);
            end
            count <= count + COUNT'(store) - COUNT'(load);
        end
    end

    // TAIL
    // Every pop writes the tail, which is free when the storage is empty.
    logic tail_clk;

    clk_gate u_tail_gate (
        .clk(clk),
        .enable(fifo_pop),
        .test_mode(test_mode),
        .gclk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        if (merge) begin
            tail[7:0] <= tail[7:0] + 8'd1;
        end else begin
            tail <= word;
        end
    end

    // STORAGE
    // Every pop copies the tail into the free slot at the write index, and the slot is kept only when a stored
    // word follows the tail. The gate enables therefore wait for neither the compare nor the merge decision.
    logic [11:0] storage [SLOTS > 0 ? SLOTS : 1];

    if (SLOTS > 0) begin : slots
        for (genvar k = 0; k < SLOTS; k++) begin : entry
            logic entry_clk;

            clk_gate u_clk_gate (
                .clk(clk),
                .enable(fifo_pop && (wr_index == INDEX'(k))),
                .test_mode(test_mode),
                .gclk(entry_clk)
            );

            logic [11:0] stored;

            always_ff @(posedge entry_clk) begin
                stored <= tail;
            end

            assign storage[k] = stored;
        end
    end else begin : no_slots
        assign storage[0] = tail;
    end

    // HEAD
    logic head_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= to_head | load | (head_valid & ~head_done);
        end
    end

    clk_gate u_head_gate (
        .clk(clk),
        .enable(to_head | load | count_down),
        .test_mode(test_mode),
        .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (to_head) begin
            head <= word;
        end else if (load) begin
            head <= tail_only ? tail : storage[rd_index];
        end else begin
            head[7:0] <= head[7:0] - {6'd0, head_pop_two, ~head_pop_two};
        end
    end

    // A run word shows as one of its groups with no flag.
    assign head_pair = head_valid & head[11] & (head[7:0] != 8'd0);
    assign head_word = head[11] ? {3'd0, {8{head[8]}}} : head[10:0];

    // A stored word always has one in the head ahead of it.
    assign busy = head_valid;

endmodule
