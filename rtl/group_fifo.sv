// Thresholded pixel groups between the pixel FIFO and run_cut, with stretches of unlit groups kept as counts.
module group_fifo #(
    parameter int GROUP_DEPTH = 59   // stored words behind the head register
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
    output logic        head_pair,       // two or more groups left in the head
    input  logic        head_pop,
    input  logic        head_pop_two,    // with head_pop, both groups of a pair
    input  logic        head_pop_four,   // with head_pop, four groups of an unlit run word
    output logic [10:0] head_word,       // lost, sof, row start, lit[7:0]
    output logic        head_second_lit, // with head_pair, the second group is fully lit, else unlit
    output logic        head_four,       // an unlit run word with four or more groups left in the head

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
    // Word: double, then run, lost, sof, row start and lit[7:0] for a group. A run word of n groups with no flag, all
    // unlit or all lit, holds 0, 0, lit, n - 1 instead. An unlit group with no flag is a run word of one group as it
    // stands. A group with no flag that is partly or fully lit and an unlit group after it, or a partly lit group
    // with a lit pixel 7 and a fully lit group after it, hold 1, 1, 0, the second group's kind, then the first
    // group's lit[7:0] as a pair word, since no run word has the lost bit. A group with no flag and a partly lit group
    // after it that make no pair word hold the double bit, the second group's lit[7:0] and the first group's
    // lit[7:0] as a double word.
    localparam int WORD = 17;

    logic            unlit;
    logic            lit_all;
    logic            run;
    logic [WORD-1:0] word;

    assign unlit = (lit == 8'd0) & (fifo_data[66:64] == 3'd0);
    assign lit_all = (lit == 8'hff) & (fifo_data[66:64] == 3'd0);
    assign run = unlit | lit_all;
    assign word = {5'd0, run, fifo_data[66:65], fifo_data[64] | lit_all, lit & {8{~lit_all}}};

    // HEAD STATE
    // A double word in the head holds its first group as a group word and its second apart.
    logic [11:0] head;
    logic        head_double;    // head_second follows the head's group
    logic [7:0]  head_second;
    logic        last_one;       // a pop of one group takes the head's last
    logic        last_two;       // a pop of two groups takes the head's last
    logic        last_four;      // a pop of four groups takes the head's last
    logic        head_done;      // the head's last group is taken
    logic        count_down;

    logic        head_run;
    logic        head_paired;

    assign head_run = head[11] & ~head[10];
    assign head_paired = head[11] & head[10];
    assign last_one = (~head[11] & ~head_double) | (head_run & (head[7:0] == 8'd0));
    assign last_two = last_one | head_paired | head_double | (head[7:0] == 8'd1);
    assign last_four = head_run & (head[7:0] == 8'd3);
    assign head_done = head_pop & (head_pop_four ? last_four : head_pop_two ? last_two : last_one);
    assign count_down = head_pop & ~head_done;

    // WRITE AND READ
    // A word that finds the storage empty and the head free or leaving goes straight to the head, so that run_cut
    // sees it in the cycle after the pop from the pixel FIFO. An unlit or a fully lit group merges into a tail of its
    // kind only while that word stays behind the head, because a merge into the word that moves to the head at the
    // same edge is lost. A tail of one group with no flag that is partly lit, or a fully lit run word of one
    // group, takes the group after it in the same way as a pair word, when the pair adds no run boundary, and as a
    // double word otherwise.
    // head_pop arrives late from run_cut's room test, and the merge test late from the pixel FIFO's read and the
    // compare, so the next count and write index are formed for each outcome of both from registers alone, and the
    // two late signals pick one just ahead of the registers.
    logic [WORD-1:0] tail;       // the newest word
    logic [7:0]  lit_row;        // the group against the row's threshold
    logic        row_unlit;
    logic        row_full;
    logic        tail_run;
    logic        tail_part;      // a partly lit group with no flag
    logic        tail_single;    // one group with no flag
    logic        takes_unlit;    // the tail takes an unlit group
    logic        takes_lit;      // the tail takes a fully lit group
    logic        grows;          // the group goes into a run word or a pair word
    logic        joins;          // the group is one that the tail takes
    logic        joinable;       // a stored tail meets the word
    logic        mergeable;      // the word joins the tail unless the tail leaves
    logic        load_if_done;
    logic        to_head_if_done;
    logic        merge_if_done;
    logic        to_head_if_held;
    logic        merge_if_held;
    logic        to_head;
    logic        merge;
    logic        load;
    logic        advance;        // the head takes the oldest slot

    // A word with a flag never joins, and one without a flag has the row's threshold, so the merge test needs no
    // threshold select.
    for (genvar i = 0; i < 8; i++) begin : compare_row
        assign lit_row[i] = (fifo_data[8 * i +: 8] >= row_threshold);
    end

    // A run word takes a group of its kind while it has room, and a fully lit run word of one group an unlit group
    // too. A partly lit group takes an unlit group, and a fully lit one behind its lit pixel 7.
    assign row_unlit = (lit_row == 8'h00);
    assign row_full = (lit_row == 8'hff);
    // Any other partly lit group with no flag makes a double word with a tail of one group. An unlit or fully lit
    // group does not, so that it can still make a pair word with the group after it.
    assign tail_run = ~tail[16] & tail[11] & ~tail[10];
    assign tail_part = ~tail[16] & ~tail[11] & (tail[10:8] == 3'd0);
    assign tail_single = tail_part | (tail_run & (tail[7:0] == 8'd0));
    assign takes_unlit = tail_part | (tail_run & (tail[8] ? (tail[7:0] == 8'd0) : (tail[7:0] != 8'hff)));
    assign takes_lit = (tail_part & tail[7]) | (tail_run & tail[8] & (tail[7:0] != 8'hff));
    assign grows = (row_unlit & takes_unlit) | (row_full & takes_lit);
    assign joins = (fifo_data[66:64] == 3'd0) & (grows | (tail_single & ~row_unlit & ~row_full));
    assign joinable = fifo_pop & ~empty;
    assign mergeable = joinable & joins;

    // SPLIT
    // A double word in the tail gives its second group to a pair word with an unlit group, or with a fully lit one
    // behind its lit pixel 7, and is stored as its first group alone, so that a double word never costs run_cut a
    // pair take. A tail that moves to the head at that edge keeps its double word. The slot is kept only when the
    // tail stays, so its data needs no head_pop.
    logic            splits;         // the tail's double word splits for the group
    logic            split_held;
    logic            split;
    logic [WORD-1:0] tail_first;     // the double word's first group as a word of its own

    assign splits = tail[16] & (fifo_data[66:64] == 3'd0) & (row_unlit | (row_full & tail[15]));
    assign split_held = fifo_pop & ~empty & splits;
    assign split = split_held & ~(head_done & tail_only);
    assign tail_first = ((tail[7:0] == 8'h00) | (tail[7:0] == 8'hff)) ? {5'd0, 3'b100, tail[0], 8'd0}
                                                                     : {9'd0, tail[7:0]};

    assign load_if_done = ~empty;
    assign to_head_if_done = fifo_pop & empty;
    assign merge_if_done = mergeable & ~tail_only;

    assign to_head_if_held = fifo_pop & empty & ~head_valid;
    assign merge_if_held = mergeable;

    assign load = head_done & load_if_done;
    assign to_head = head_done ? to_head_if_done : to_head_if_held;
    assign merge = head_done ? merge_if_done : merge_if_held;
    assign advance = load & ~tail_only;

    function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
        next_index = (index == INDEX'(SLOTS - 1)) ? INDEX'(0) : index + INDEX'(1);
    endfunction

    // STORE AND KEEP BY OUTCOME
    // A popped word is stored unless it goes to the head or merges into the tail, and the tail moves into the
    // storage when a stored word follows it there. Each is given for a head that is done or stays, and for a word
    // that joins the tail or not. A word that joins either merges or takes the place of a tail that leaves, or of
    // no tail at all, so it never keeps a slot.
    logic store_done_joins;
    logic store_done_apart;
    logic store_held_joins;
    logic store_held_apart;
    logic keep_done_apart;
    logic keep_held_apart;

    assign store_done_apart = fifo_pop & ~empty;
    assign store_done_joins = store_done_apart & ~(joinable & ~tail_only);
    assign store_held_apart = fifo_pop & ~(empty & ~head_valid);
    assign store_held_joins = store_held_apart & ~joinable;
    assign keep_done_apart = store_done_apart & ~tail_only;
    assign keep_held_apart = store_held_apart & ~empty;

    // NEXT COUNT AND WRITE INDEX
    logic [COUNT-1:0] count_done_joins;
    logic [COUNT-1:0] count_done_apart;
    logic [COUNT-1:0] count_held_joins;
    logic [COUNT-1:0] count_held_apart;
    logic [COUNT-1:0] count_if_done;
    logic [COUNT-1:0] count_if_held;
    logic [INDEX-1:0] wr_index_step;
    logic [INDEX-1:0] wr_index_done_apart;
    logic [INDEX-1:0] wr_index_held_apart;
    logic [INDEX-1:0] wr_index_if_done;
    logic [INDEX-1:0] wr_index_if_held;

    assign count_done_joins = count + COUNT'(store_done_joins) - COUNT'(load_if_done);
    assign count_done_apart = count + COUNT'(store_done_apart) - COUNT'(load_if_done);
    assign count_held_joins = count + COUNT'(store_held_joins);
    assign count_held_apart = count + COUNT'(store_held_apart);
    assign count_if_done = joins ? count_done_joins : count_done_apart;
    assign count_if_held = joins ? count_held_joins : count_held_apart;

    assign wr_index_step = next_index(wr_index);
    assign wr_index_done_apart = keep_done_apart ? wr_index_step : wr_index;
    assign wr_index_held_apart = keep_held_apart ? wr_index_step : wr_index;
    assign wr_index_if_done = joins ? wr_index : wr_index_done_apart;
    assign wr_index_if_held = joins ? wr_index : wr_index_held_apart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_index <= '0;
            rd_index <= '0;
            count <= '0;
        end else begin
            wr_index <= head_done ? wr_index_if_done : wr_index_if_held;
            if (advance) begin
                rd_index <= next_index(rd_index);
            end
            count <= head_done ? count_if_done : count_if_held;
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
        if (merge & grows & tail_run & (tail[8] == lit_row[0])) begin
            tail[7:0] <= tail[7:0] + 8'd1;
        end else if (merge & grows) begin
            tail <= {5'd0, 3'b110, lit_row[0], tail_run ? 8'hff : tail[7:0]};
        end else if (merge) begin
            tail <= {1'b1, lit_row, tail_run ? {8{tail[8]}} : tail[7:0]};
        end else if (split) begin
            tail <= {5'd0, 3'b110, lit_row[0], tail[15:8]};
        end else begin
            tail <= word;
        end
    end

    // STORAGE
    // Every pop copies the tail, or its first group where it splits, into the free slot at the write index, and the
    // slot is kept only when a stored word follows the tail. The gate enables therefore wait for neither the compare
    // nor the merge decision.
    logic [WORD-1:0] storage [SLOTS > 0 ? SLOTS : 1];

    if (SLOTS > 0) begin : slots
        for (genvar k = 0; k < SLOTS; k++) begin : entry
            logic entry_clk;

            clk_gate u_clk_gate (
                .clk(clk),
                .enable(fifo_pop && (wr_index == INDEX'(k))),
                .test_mode(test_mode),
                .gclk(entry_clk)
            );

            logic [WORD-1:0] stored;

            always_ff @(posedge entry_clk) begin
                stored <= split_held ? tail_first : tail;
            end

            assign storage[k] = stored;
        end
    end else begin : no_slots
        assign storage[0] = tail;
    end

    // HEAD
    logic            head_clk;
    logic [11:0]     head_if_done;
    logic [11:0]     head_if_held;
    logic [WORD-1:0] head_next;      // the oldest stored word
    logic [11:0]     head_next_group;
    logic [7:0]      head_left;      // groups left after a pop that does not finish the head
    logic [11:0]     head_kept;      // the head after a pop that does not finish it
    logic            head_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= head_done ? (to_head_if_done | load_if_done) : (to_head_if_held | head_valid);
        end
    end

    clk_gate u_head_gate (
        .clk(clk),
        .enable(to_head | load | count_down),
        .test_mode(test_mode),
        .gclk(head_clk)
    );

    assign head_next = tail_only ? tail : storage[rd_index];
    assign head_next_group = head_next[16] ? {4'd0, head_next[7:0]} : head_next[11:0];

    // A pair word that gives its first group leaves its second as a run word of one group, and a double word its
    // second as a group word.
    assign head_left = head[7:0] - {5'd0, head_pop_four, head_pop_two, ~head_pop_two & ~head_pop_four};
    assign head_kept = head_double ? {4'd0, head_second}
                     : head_paired ? {3'b100, head[8], 8'd0} : {head[11:8], head_left};
    assign head_if_held = to_head_if_held ? word[11:0] : head_kept;
    assign head_if_done = to_head_if_done ? word[11:0] : (load_if_done ? head_next_group : head_if_held);
    assign head_load = head_done & ~to_head_if_done & load_if_done;

    always_ff @(posedge head_clk) begin
        head <= head_done ? head_if_done : head_if_held;
        head_double <= head_load & head_next[16];
        head_second <= head_next[15:8];
    end

    // A run word shows as one of its groups with no flag, and a pair word as its first group.
    assign head_pair = head_valid & head[11] & (head[10] | (head[7:0] != 8'd0));
    assign head_word = {head[10:8] & {3{~head[11]}}, head_run ? {8{head[8]}} : head[7:0]};
    assign head_second_lit = head[8];
    assign head_four = head_valid & head_run & ~head[8] & (head[7:0] >= 8'd3);

    // A stored word always has one in the head ahead of it.
    assign busy = head_valid;

endmodule
