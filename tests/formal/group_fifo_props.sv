// Group order and occupancy of group_fifo, bound into it, with a clocked top for its gated storage.
module group_fifo_props #(
    parameter int GROUP_DEPTH = 5,
    localparam int SLOTS = GROUP_DEPTH - 1,
    localparam int INDEX = (SLOTS > 1) ? $clog2(SLOTS) : 1,
    localparam int COUNT = $clog2(GROUP_DEPTH + 1),
    localparam int HELD = COUNT + 9           // groups held, up to 256 in each word and the head
) (
    input logic             clk,
    input logic             rst_n,
    input logic             fifo_pop,
    input logic             full,
    input logic             empty,
    input logic             load,
    input logic [16:0]      word,
    input logic             head_valid,
    input logic             head_pair,
    input logic             head_pop,
    input logic             head_pop_two,
    input logic             head_pop_four,
    input logic             head_four,
    input logic [10:0]      head_word,
    input logic [11:0]      head,
    input logic             head_double,
    input logic [7:0]       head_second,
    input logic [COUNT-1:0] count,
    input logic [INDEX-1:0] wr_index,
    input logic [INDEX-1:0] rd_index,
    input logic [16:0]      tail,
    input logic [16:0]      storage [SLOTS > 0 ? SLOTS : 1]
);

    // START IN RESET
    // The reset is held over the first two clock edges, so that it has acted on every register.
    logic [1:0] edges = 2'd0;
    logic       started;

    always @(posedge clk) begin
        if (!started) begin
            edges <= edges + 2'd1;
        end
    end

    assign started = (edges == 2'd2);

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // run_cut pops only a valid head, two groups only from a pair and four only from an unlit run word.
    always @(*) begin
        assume (!head_pop || head_valid);
        assume (!head_pop_two || (head_pop && head_pair));
        assume (!head_pop_four || (head_pop && head_four && !head_pop_two));
    end

    // GROUPS IN A WORD
    function automatic logic [HELD-1:0] groups(input logic [16:0] w);
        return w[16] ? HELD'(2) : !w[11] ? HELD'(1) : w[10] ? HELD'(2) : HELD'(w[7:0]) + HELD'(1);
    endfunction

    // The head as a stored word, a double word rebuilt from its two groups.
    function automatic logic [16:0] head_stored(input logic [11:0] h, input logic double, input logic [7:0] second);
        return double ? {1'b1, second, h[7:0]} : {5'd0, h};
    endfunction

    // A word that holds the tracked group at the given offset from its first group: a run word of the tracked run
    // group's kind, a pair word whose first or second group is of that kind, or the tracked partly lit group
    // itself, alone or as the first group of a pair word. A double word holds the tracked group's lit pixels at its
    // offset, and a group word with no flag that a double word left in the head holds an unlit or fully lit group.
    function automatic logic holds(input logic [16:0] w, input logic [11:0] t, input logic [HELD-1:0] offset);
        logic [7:0] lit;
        lit = t[11] ? {8{t[8]}} : t[7:0];
        if (w[16]) begin
            return t[10:9] == 2'd0 && (t[11] || !t[8]) && ((offset == '0) ? w[7:0] == lit : w[15:8] == lit);
        end
        if (t[11]) begin
            return (w[11] && (!w[10] ? (w[8] == t[8])
                                     : (offset == HELD'(1)) ? (w[8] == t[8]) : (w[7:0] == 8'hff && t[8])))
                || (offset == '0 && w[11:8] == 4'd0 && w[7:0] == lit);
        end
        return offset == '0 && (w[11:0] == t || (t[10:8] == 3'd0 && w[11:9] == 3'b110 && w[7:0] == t[7:0]));
    endfunction

    // A stored or head word is a group with a flag or partly lit, a run word without flags, or a pair word of a
    // partly lit group and an unlit one or a fully lit one behind a lit pixel 7, or of a fully lit group and an
    // unlit one. A double word's second group is partly lit. A double word stays in storage, and the head shows each of
    // its groups as a group word with no flag.
    function automatic logic formed(input logic [16:0] w, input logic in_head);
        logic part;
        part = w[7:0] != 8'h00 && w[7:0] != 8'hff;
        if (w[16]) begin
            return !in_head && w[15:8] != 8'h00 && w[15:8] != 8'hff;
        end
        if (!w[11]) begin
            return w[10:8] != 3'd0 || part || in_head;
        end
        if (!w[10]) begin
            return !w[9];
        end
        return !w[9] && (w[8] ? (part && w[7]) : (part || w[7:0] == 8'hff));
    endfunction

    // Slot of the word offset places behind the oldest, for offsets below twice the slots.
    function automatic logic [INDEX:0] slot(input int offset);
        logic [INDEX+1:0] sum;
        sum = (INDEX + 2)'(rd_index) + (INDEX + 2)'(offset);
        return (INDEX + 1)'((sum >= (INDEX + 2)'(SLOTS)) ? sum - (INDEX + 2)'(SLOTS) : sum);
    endfunction

    logic [HELD-1:0] pops;
    logic [HELD-1:0] head_groups;
    logic [16:0]     ordered [GROUP_DEPTH];        // stored words, oldest first, the tail last
    logic [HELD-1:0] prefix [GROUP_DEPTH + 1];   // groups in the stored words ahead of each word

    assign pops = !head_pop ? HELD'(0) : head_pop_four ? HELD'(4) : (head_pop_two ? HELD'(2) : HELD'(1));
    assign head_groups = head_valid ? groups(head_stored(head, head_double, head_second)) : HELD'(0);

    always @(*) begin
        prefix[0] = '0;
        for (int i = 0; i < GROUP_DEPTH; i++) begin
            ordered[i] = (i == int'(count) - 1) ? tail : storage[slot(i)];
            prefix[i + 1] = prefix[i] + ((i < int'(count)) ? groups(ordered[i]) : HELD'(0));
        end
    end

    // WRITES MINUS READS, IN GROUPS
    logic [HELD-1:0] held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= held + HELD'(fifo_pop) - pops;
        end
    end

    // TRACKED GROUP
    // One group written at a moment chosen freely is followed to its read, counting the groups ahead of it.
    (* anyseq *) logic mark;
    logic            tracking;
    logic            tracked_out;
    logic [11:0]     tracked;
    logic [HELD-1:0] ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
            tracked_out <= 1'b0;
            tracked <= '0;
            ahead <= '0;
        end else if (tracking) begin
            if (ahead < pops) begin
                tracking <= 1'b0;
                tracked_out <= 1'b1;
            end else begin
                ahead <= ahead - pops;
            end
        end else if (!tracked_out && mark && fifo_pop) begin
            tracking <= 1'b1;
            tracked <= word[11:0];
            ahead <= held - pops;
        end
    end

    always @(*) begin
        if (started && rst_n) begin
            // NO WRITE WHEN FULL
            assert (!(fifo_pop && full));
            assert (count <= COUNT'(GROUP_DEPTH));

            // NO READ WHEN EMPTY
            assert (!load || !empty);
            assert (head_valid || empty);

            // GROUPS HELD EQUAL WRITES MINUS READS
            assert (held == head_groups + prefix[GROUP_DEPTH]);

            // ORDER
            // The tracked group is shown as it was written, or as an unlit or fully lit group with no flag from a
            // run word or pair word of its kind, and the second group of a pair is always such a group.
            if (tracking && ahead == '0 && head_pop) begin
                assert (head_word == (tracked[11] ? {3'd0, {8{tracked[8]}}} : tracked[10:0]));
            end
            if (tracking && ahead == HELD'(1) && head_pop_two) begin
                assert (tracked[11]);
            end
            if (tracking && ahead != '0 && ahead < HELD'(4) && head_pop_four) begin
                assert (tracked[11] && !tracked[8]);
            end

            // HELPER INVARIANTS
            assert (int'(rd_index) < SLOTS || rd_index == '0);
            assert ((INDEX + 1)'(wr_index) == slot(empty ? 0 : int'(count) - 1));
            if (head_valid) begin
                assert (formed({5'd0, head}, 1'b1));
                assert (!head_double || head[11:8] == 4'd0);
            end
            for (int i = 0; i < GROUP_DEPTH; i++) begin
                if (i < int'(count)) begin
                    assert (formed(ordered[i], 1'b0));
                end
            end
            if (tracking) begin
                assert (ahead < held);
                assert (tracked[11] ? (tracked[10:9] == 2'd0 && tracked[7:0] == 8'd0)
                                    : (tracked[10:0] != 11'd0 && tracked[10:0] != 11'h0ff));
                if (ahead < head_groups) begin
                    assert (holds(head_stored(head, head_double, head_second), tracked, ahead));
                end
                for (int i = 0; i < GROUP_DEPTH; i++) begin
                    if (i < int'(count) && ahead >= head_groups + prefix[i] && ahead < head_groups + prefix[i + 1]) begin
                        assert (holds(ordered[i], tracked, ahead - head_groups - prefix[i]));
                    end
                end
            end
        end
    end

endmodule

bind group_fifo group_fifo_props #(.GROUP_DEPTH(GROUP_DEPTH)) u_props (.*);

// The proof's clock toggles on every step of the global clock, so the latch of each clock gate is modelled.
module group_fifo_formal #(
    parameter int GROUP_DEPTH = 5
) (
    input logic        rst_n,
    input logic [7:0]  threshold,
    input logic        fifo_valid,
    input logic [66:0] fifo_data,
    input logic        head_pop,
    input logic        head_pop_two,
    input logic        head_pop_four
);

    (* gclk *) logic step;
    logic clk = 1'b0;

    always @(posedge step) begin
        clk <= !clk;
    end

    group_fifo #(
        .GROUP_DEPTH(GROUP_DEPTH)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .threshold(threshold),
        .fifo_valid(fifo_valid),
        .fifo_pop(),
        .fifo_data(fifo_data),
        .head_valid(),
        .head_pair(),
        .head_pop(head_pop),
        .head_pop_two(head_pop_two),
        .head_pop_four(head_pop_four),
        .head_four(),
        .head_word(),
        .busy()
    );

endmodule
