// Cuts each row of lit pixel groups into runs against the expected map.
module run_cut #(
    parameter int QUEUE_DEPTH = 8,       // run records, a power of two in four banks
    parameter bit EXACT_ROOM = 1'b1,     // the room test counts the word's own records instead of four
    parameter bit PAIR_TAKE = 1'b1,      // two groups of one word taken in one cycle
    parameter bit FOUR_TAKE = 1'b1       // four groups of an unlit run word taken in one cycle
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        reload,
    input  logic        band_active,

    // GROUP FIFO HEAD
    input  logic        group_valid,
    input  logic        group_pair,      // the head holds two or more groups
    input  logic        group_second_lit, // with group_pair, the second group is fully lit, else unlit
    input  logic        group_four,      // the head is an unlit run word of four or more groups
    output logic        group_pop,
    output logic        group_pop_two,
    output logic        group_pop_four,
    input  logic [10:0] group_word,      // lost, sof, row start, lit[7:0]

    // EXPECTED MAP
    input  logic        map_valid,
    input  logic        map_two,         // the map FIFO holds two or more words
    input  logic        map_four,        // the map FIFO holds four or more words
    input  logic        map_next_flat,   // the second word's group holds no crossing
    output logic        map_ready,
    output logic        map_pop_two,
    output logic        map_pop_four,
    input  logic [71:0] map_data,

    // RUNS
    output logic        run_valid,
    input  logic        run_ready,
    output logic        run_eol,
    output logic        run_open,
    output logic        run_frame_start,
    output logic [15:0] run_y,
    output logic [11:0] run_start,
    output logic [11:0] run_end,
    output logic [23:0] run_xsum,
    output logic [27:0] run_ysum,
    output logic [12:0] run_overlap,
    output logic [8:0]  run_ap1,
    output logic [8:0]  run_ap2,
    output logic        run_third,
    output logic        scan_valid,      // every record of the row not yet sent starts at or after scan_x
    output logic [11:0] scan_x,

    // STATUS
    output logic        reload_clear,
    output logic        err_fifo_overflow,
    output logic        err_row_length,
    output logic        err_late_band,
    output logic        busy
);

    // Aperture set: {third seen, second, first}, with 0 meaning none.
    function automatic logic below(input logic [8:0] x, input logic [8:0] y);
        below = (x != 9'd0) && ((y == 9'd0) || (x < y));
    endfunction

    function automatic logic [18:0] merge_set(input logic [18:0] a, input logic [18:0] b);
        logic [8:0] a1;
        logic [8:0] a2;
        logic [8:0] b1;
        logic [8:0] b2;
        logic       third;
        a1 = a[8:0];
        a2 = a[17:9];
        b1 = b[8:0];
        b2 = b[17:9];
        third = a[18] | b[18];
        if (a1 == b1) begin
            merge_set = {third | ((a2 != 9'd0) && (b2 != 9'd0) && (a2 != b2)),
                         below(a2, b2) ? a2 : b2, a1};
        end else if (below(a1, b1)) begin
            merge_set = {third | (b2 != 9'd0) | ((a2 != 9'd0) && (b1 != 9'd0) && (a2 != b1)),
                         below(a2, b1) ? a2 : b1, a1};
        end else begin
            merge_set = {third | (a2 != 9'd0) | ((b2 != 9'd0) && (a1 != 9'd0) && (b2 != a1)),
                         below(b2, a1) ? b2 : a1, b1};
        end
    endfunction

    // GROUP WORD
    logic        word_valid;
    logic [10:0] word;
    logic        word_done;

    assign word_valid = group_valid;
    assign word = group_word;
    assign group_pop = word_done;

    logic word_start;
    logic word_sof;
    logic word_lost;

    assign word_start = word[8];
    assign word_sof = word[9];
    assign word_lost = word[10];

    // ROW STATE
    logic       row_active;      // a row has started and has fewer than 512 beats
    logic [8:0] beat;            // index of the next beat of the row
    logic       row_sof;
    logic       extra_seen;      // err_row_length already given for beats past the 512th
    logic       room;

    logic pad;
    logic beat_in;
    logic pair_in;
    logic start_in;
    logic group_take;
    logic pair_take;
    logic four_in;
    logic four_take;
    logic start_take;
    logic pad_take;
    logic drop;
    logic last_beat;
    logic row_end;       // the take holds beat 511, alone or as the second of a pair
    logic last_take;

    assign last_beat = (beat == 9'd511);

    // A row start ends a short row, which is first padded to 512 beats with unlit pixels.
    assign pad = row_active & word_valid & word_start;
    assign beat_in = row_active & word_valid & ~word_start;
    assign start_in = ~row_active & word_valid & word_start & (~reload | (word_sof & band_active));

    // PAIR TAKE
    // The second group of a pair adds no run boundary. It is unlit, so a run on pixel 7 of the first group ends
    // there, or fully lit behind a lit pixel 7, so that run goes on through it. A pair goes down the pipeline as the
    // first group, numbered as the first, and both map words are popped. An unlit second group needs no map. A lit
    // one is taken only when it holds no crossing, so that its map is the first group's pixel 7 throughout, and
    // pixel 7 then stands for nine pixels.
    logic pair_ahead;

    assign pair_ahead = PAIR_TAKE & beat_in & group_pair & map_two & ~last_beat;
    assign pair_in = pair_ahead & (~group_second_lit | map_next_flat) & ~four_in;
    assign row_end = last_beat | (pair_in & (beat == 9'd510)) | (four_in & (beat == 9'd508));

    // FOUR UNLIT GROUPS
    // Four groups of an unlit run word are taken as one unlit group, as an unlit pair is, so that the unlit tail of
    // a row costs a quarter of its groups in cycles. They need no map data, only four map words to pop. The test
    // comes from registers alone, as pair_ahead does, so the row end's count in the room test waits for no map flag.
    assign four_in = FOUR_TAKE & beat_in & group_four & map_four & (beat <= 9'd508);

    assign map_ready = (pad | beat_in | start_in) & room;
    assign group_take = map_ready & map_valid;
    assign pair_take = pair_in & group_take;
    assign four_take = four_in & group_take;
    assign start_take = start_in & group_take;
    assign pad_take = pad & group_take;
    assign map_pop_two = pair_take;
    assign map_pop_four = four_take;
    assign group_pop_two = pair_take;
    assign group_pop_four = four_take;

    assign err_late_band = ~row_active & word_valid & word_start & ~reload & ~map_valid & ~band_active;
    assign drop = ~row_active & word_valid & (reload ? ~(word_sof & band_active) : ~word_start);
    assign word_done = (group_take & ~pad) | err_late_band | drop;
    assign last_take = group_take & row_end;

    assign reload_clear = start_take & reload;
    assign err_row_length = (pad_take & last_beat) | (drop & ~reload & ~extra_seen);
    assign err_fifo_overflow = word_done & word_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_active <= 1'b0;
            beat <= 9'd0;
            row_sof <= 1'b0;
            extra_seen <= 1'b0;
        end else begin
            if (group_take) begin
                beat <= beat + {6'd0, four_take, pair_take, ~pair_take & ~four_take};
            end
            if (start_take) begin
                row_active <= 1'b1;
                row_sof <= word_sof;
                extra_seen <= 1'b0;
            end else if (last_take) begin
                row_active <= 1'b0;
            end
            if (drop & ~reload) begin
                extra_seen <= 1'b1;
            end
        end
    end

    // LIT PIXELS
    logic [7:0] new_lit;

    assign new_lit = word[7:0] & {8{~pad}};

    // RECORDS OF A GROUP
    // A group writes at most one record for each run that it holds, or the row end alone, so never more than four.
    function automatic logic [2:0] group_writes(input logic [7:0] lit, input logic last);
        group_writes = 3'd0;
        for (int i = 0; i < 8; i++) begin
            group_writes = group_writes + {2'd0, lit[i] & ((i == 0) | ~lit[(i + 7) % 8])};
        end
        if (last & (lit == 8'd0)) begin
            group_writes = 3'd1;
        end
    endfunction

    // The row end counts only for an unlit group, whose pair is always taken, so pair_ahead gives the same count as
    // pair_in and keeps the map flag off the room test. The taken group's count is registered with it, because the
    // room test must not wait for a count of the take register.
    logic [2:0] new_writes;

    assign new_writes = group_writes(new_lit, last_beat | (pair_ahead & (beat == 9'd510))
                                              | (four_in & (beat == 9'd508)));

    // TAKEN GROUP
    // A group waits here for the first pixel of the next group, so that a run ending on pixel 7
    // is known to close or to go on before the group is cut.
    logic        take_valid;
    logic [7:0]  take_lit;
    logic [71:0] take_map;
    logic [8:0]  take_group;
    logic        take_last;
    logic        take_sof;
    logic        take_pair;         // a pair with a lit second group
    logic        take_pair_unlit;   // a pair with an unlit second group
    logic [2:0]  take_writes;       // records that the taken group may write
    logic        take_clk;
    logic        cut;

    assign cut = take_valid & (group_take | take_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
        end else begin
            take_valid <= group_take | (take_valid & ~cut);
        end
    end

    clk_gate u_take_gate (
        .clk(clk),
        .enable(group_take),
        .test_mode(test_mode),
        .gclk(take_clk)
    );

    always_ff @(posedge take_clk) begin
        take_lit <= new_lit;
        take_map <= map_data;
        take_group <= beat;
        take_last <= row_end;
        take_sof <= row_active ? row_sof : word_sof;
        take_pair <= pair_in & group_second_lit;
        take_pair_unlit <= (pair_in & ~group_second_lit) | four_in;
        take_writes <= new_writes;
    end

    // SEGMENTED SCAN
    // Each pixel's entry covers the pixels from the start of its run, or from pixel 0, up to it.
    // The first two levels are done here and the third after the cut register.
    logic        next_lit;          // pixel 0 of the next group of the row
    logic [7:0]  seg_flag;
    logic [18:0] seg_set [8];
    logic [3:0]  seg_count [8];
    logic [2:0]  seg_first [8];

    assign next_lit = ~take_last & ~take_pair_unlit & new_lit[0];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            seg_flag[i] = (i == 0) | (take_lit[i] & ~take_lit[(i + 7) % 8]);
            seg_set[i] = {10'd0, take_map[9 * i +: 9]};
            seg_count[i] = {3'd0, take_map[9 * i +: 9] != 9'd0};
            seg_first[i] = 3'(i);
        end
        if (take_pair && (take_map[71:63] != 9'd0)) begin
            seg_count[7] = 4'd9;
        end
        for (int level = 0; level < 2; level++) begin
            for (int i = 7; i >= 0; i--) begin
                if (((i >> level) & 1) == 1) begin
                    if (!seg_flag[i]) begin
                        seg_set[i] = merge_set(seg_set[((i >> level) << level) - 1], seg_set[i]);
                        seg_count[i] = seg_count[((i >> level) << level) - 1] + seg_count[i];
                        seg_first[i] = seg_first[((i >> level) << level) - 1];
                    end
                    seg_flag[i] = seg_flag[i] | seg_flag[((i >> level) << level) - 1];
                end
            end
        end
    end

    // RUN ENDS IN THE GROUP
    logic [7:0] ends;
    logic [2:0] end_count;

    assign ends = take_lit & ~{next_lit, take_lit[7:1]};

    always_comb begin
        end_count = 3'd0;
        for (int i = 0; i < 8; i++) begin
            end_count = end_count + {2'd0, ends[i]};
        end
    end

    // CUT GROUP
    logic        cut_valid;
    logic [7:0]  cut_end_mask;
    logic [2:0]  cut_ends;
    logic [7:0]  cut_seg_flag;
    logic [18:0] cut_seg_set [8];
    logic [3:0]  cut_seg_count [8];
    logic [2:0]  cut_seg_first [8];
    logic        cut_open;          // the last run goes on into the next group
    logic [8:0]  cut_group;
    logic        cut_last;
    logic        cut_sof;
    logic        cut_pair;          // a run that ends on pixel 7 ends eight pixels later

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_valid <= 1'b0;
        end else begin
            cut_valid <= cut;
        end
    end

    always_ff @(posedge clk) begin
        cut_end_mask <= ends;
        cut_ends <= end_count;
        cut_seg_flag <= seg_flag;
        cut_seg_set <= seg_set;
        cut_seg_count <= seg_count;
        cut_seg_first <= seg_first;
        cut_open <= take_lit[7] & next_lit;
        cut_group <= take_group;
        cut_last <= take_last;
        cut_sof <= take_sof;
        cut_pair <= take_pair;
    end

    // LAST SCAN LEVEL
    // Counts reach 16 only at pixel 7 of a lit pair.
    logic [18:0] full_set [8];
    logic [4:0]  full_count [8];
    logic [2:0]  full_first [8];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            full_set[i] = cut_seg_set[i];
            full_count[i] = {1'b0, cut_seg_count[i]};
            full_first[i] = cut_seg_first[i];
            if ((i >= 4) && !cut_seg_flag[i]) begin
                full_set[i] = merge_set(cut_seg_set[3], cut_seg_set[i]);
                full_count[i] = {1'b0, cut_seg_count[3]} + {1'b0, cut_seg_count[i]};
                full_first[i] = cut_seg_first[3];
            end
        end
    end

    // RUNS IN END ORDER
    logic [18:0] pick_set [4];
    logic [4:0]  pick_count [4];
    logic [2:0]  pick_first [4];
    logic [2:0]  pick_last [4];

    always_comb begin
        logic [2:0] index;
        index = 3'd0;
        for (int k = 0; k < 4; k++) begin
            pick_set[k] = 19'd0;
            pick_count[k] = 5'd0;
            pick_first[k] = 3'd0;
            pick_last[k] = 3'd0;
        end
        for (int i = 0; i < 8; i++) begin
            if (cut_end_mask[i]) begin
                pick_set[index[1:0]] = pick_set[index[1:0]] | full_set[i];
                pick_count[index[1:0]] = pick_count[index[1:0]] | full_count[i];
                pick_first[index[1:0]] = pick_first[index[1:0]] | full_first[i];
                pick_last[index[1:0]] = pick_last[index[1:0]] | 3'(i);
            end
            index = index + {2'd0, cut_end_mask[i]};
        end
    end

    // SLOT STAGE
    logic        slot_valid;
    logic [2:0]  slot_ends;
    logic [18:0] slot_set [4];
    logic [4:0]  slot_count [4];
    logic [2:0]  slot_first [4];
    logic [2:0]  slot_last [4];
    logic [18:0] slot_lead_set;     // first run of the group, which the open run joins
    logic [4:0]  slot_lead_count;
    logic        slot_open;
    logic [18:0] slot_open_set;
    logic [4:0]  slot_open_count;
    logic [2:0]  slot_open_first;
    logic [8:0]  slot_group;
    logic        slot_last_group;
    logic        slot_sof;
    logic        slot_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= cut_valid;
        end
    end

    always_ff @(posedge clk) begin
        slot_ends <= cut_ends;
        slot_set <= pick_set;
        slot_count <= pick_count;
        slot_first <= pick_first;
        slot_last <= pick_last;
        slot_lead_set <= (cut_ends != 3'd0) ? pick_set[0] : full_set[7];
        slot_lead_count <= (cut_ends != 3'd0) ? pick_count[0] : full_count[7];
        slot_open <= cut_open;
        slot_open_set <= full_set[7];
        slot_open_count <= full_count[7];
        slot_open_first <= full_first[7];
        slot_group <= cut_group;
        slot_last_group <= cut_last;
        slot_sof <= cut_sof;
        slot_pair <= cut_pair;
    end

    // OPEN RUN
    logic        open_valid;
    logic [11:0] open_start;
    logic [12:0] open_count;
    logic [18:0] open_set;
    logic [18:0] joined_set;
    logic [12:0] joined_count;

    // The open run always goes on into the first run of the next group.
    assign joined_set = merge_set(open_set, slot_lead_set);
    assign joined_count = open_count + {8'd0, slot_lead_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
        end else if (slot_valid) begin
            open_valid <= slot_open;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid & slot_open) begin
            if (open_valid & (slot_ends == 3'd0)) begin
                open_count <= joined_count;
                open_set <= joined_set;
            end else begin
                open_start <= {slot_group, slot_open_first};
                open_count <= {8'd0, slot_open_count};
                open_set <= slot_open_set;
            end
        end
    end

    // RUN RECORDS
    // Entry: open, sof, eol, has run, aperture set, overlap, end, start.
    localparam int ENTRY = 60;

    logic [ENTRY-1:0] record [4];
    logic             queue_empty;
    logic [2:0]       writes;
    logic [2:0]       cut_writes;
    logic [8:0]       slot_end_group;   // group of a run end on pixel 7

    // OPEN RECORD
    // A run that goes on past a group with no run end is sent as an open record, so that the labeler joins the
    // runs of the row above while the run grows. Only an empty queue takes one, so it never delays a run.
    logic open_write;

    assign open_write = slot_valid & slot_open & (slot_ends == 3'd0) & queue_empty;
    assign slot_end_group = slot_group + {8'd0, slot_pair};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            record[k][11:0] = {slot_group, slot_first[k]};
            record[k][23:12] = {(slot_last[k] == 3'd7) ? slot_end_group : slot_group, slot_last[k]};
            record[k][36:24] = {8'd0, slot_count[k]};
            record[k][55:37] = slot_set[k];
            record[k][56] = 1'b1;
            record[k][57] = slot_last_group & (slot_ends == 3'(k + 1));
            record[k][58] = slot_sof;
            record[k][59] = 1'b0;
        end
        if (open_valid) begin
            record[0][11:0] = open_start;
            record[0][36:24] = joined_count;
            record[0][55:37] = joined_set;
        end
        if (slot_ends == 3'd0) begin
            record[0][56] = open_write;
            record[0][57] = ~open_write;
            record[0][59] = open_write;
        end
        if (open_write) begin
            record[0][11:0] = open_valid ? open_start : {slot_group, slot_open_first};
            record[0][23:12] = {slot_end_group, 3'd7};
        end
    end

    // The open record of the group in the cut stage is not reserved, because it is written only into an empty
    // queue and the two groups behind it write at most eight records, which a queue of nine holds. A shorter
    // queue must reserve it, or the row end overflows it behind a stalled output.
    localparam bit OPEN_RESERVED = (QUEUE_DEPTH < 9);

    assign writes = slot_valid ? (slot_ends + {2'd0, (slot_last_group | open_write) & (slot_ends == 3'd0)}) : 3'd0;
    assign cut_writes = cut_valid ? (cut_ends + {2'd0, (cut_last | (OPEN_RESERVED & cut_open)) & (cut_ends == 3'd0)})
                                  : 3'd0;

    // RUN QUEUE
    // Four banks, so that up to four records are written in one cycle without a multiplexer in front
    // of every entry.
    localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);
    localparam int QUEUE_COUNT = $clog2(QUEUE_DEPTH + 1);
    localparam int RESERVED = $clog2(QUEUE_DEPTH + 13);

    logic [ENTRY-1:0]       queue [QUEUE_DEPTH];
    logic [ENTRY-1:0]       bank_record [4];
    logic [QUEUE_INDEX-1:0] wr_ptr;
    logic [QUEUE_INDEX-1:0] rd_ptr;
    logic [QUEUE_COUNT-1:0] queue_count;
    logic                   queue_pop;
    logic [RESERVED-1:0]    reserved;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_record[b] = record[2'(b - wr_ptr[1:0])];
        end
    end

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : entry
        logic entry_clk;
        logic [QUEUE_INDEX-1:0] offset;

        assign offset = QUEUE_INDEX'(j) - wr_ptr;

        clk_gate u_clk_gate (
            .clk(clk),
            .enable(offset < QUEUE_INDEX'(writes)),
            .test_mode(test_mode),
            .gclk(entry_clk)
        );

        logic [ENTRY-1:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= bank_record[j % 4];
        end

        assign queue[j] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
            rd_ptr <= '0;
            queue_count <= '0;
        end else begin
            wr_ptr <= wr_ptr + QUEUE_INDEX'(writes);
            rd_ptr <= rd_ptr + QUEUE_INDEX'(queue_pop);
            queue_count <= queue_count + QUEUE_COUNT'(writes) - QUEUE_COUNT'(queue_pop);
        end
    end

    // A group is taken only while the queue can hold the records that it may write beyond those that
    // the groups in the pipeline may still write.
    assign reserved = RESERVED'(queue_count) + (take_valid ? RESERVED'(take_writes) : RESERVED'(0))
                    + RESERVED'(cut_writes) + RESERVED'(writes);

    // The word's own records, so that a group with no run is taken while the queue is full. The free records are
    // counted from registers alone, and the word's count meets them only in the last compare, because it comes
    // from the group FIFO's head in the same cycle.
    if (EXACT_ROOM) begin : exact_room
        logic signed [RESERVED:0] space;     // below zero while more is reserved than the queue holds

        assign space = (RESERVED + 1)'(QUEUE_DEPTH) - {1'b0, reserved};
        assign room = (space >= $signed({(RESERVED - 2)'(0), new_writes}));
    end else begin : four_room
        assign room = (reserved <= RESERVED'(QUEUE_DEPTH - 4));
    end

    // OUTPUT PREPARATION
    logic [ENTRY-1:0] head;
    logic             prep_valid;
    logic [ENTRY-1:0] prep;
    logic [15:0]      prep_y;
    logic [12:0]      prep_length;
    logic [12:0]      prep_sum;
    logic [15:0]      next_y;     // row y of the next record, unless it starts a frame
    logic [15:0]      head_y;
    logic             prep_clk;
    logic             send;
    logic             prep_free;

    // An empty queue passes the slot stage's first record straight to the output stage. It is
    // still written at wr_ptr, which is then also the read pointer, and counts as popped at once.
    assign queue_empty = (queue_count == QUEUE_COUNT'(0));
    assign head = queue_empty ? record[0] : queue[rd_ptr];
    assign head_y = head[58] ? 16'd0 : next_y;

    // A record that carries a run and the end of its row is sent twice, first as the run.
    logic mul_valid;
    logic deliver;

    assign deliver = mul_valid & (~run_valid | run_ready);
    assign send = prep_valid & (~mul_valid | deliver);
    assign prep_free = ~prep_valid | (send & ~(prep[56] & prep[57]));
    assign queue_pop = (~queue_empty | (writes != 3'd0)) & prep_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_valid <= 1'b0;
            next_y <= 16'd0;
        end else begin
            if (queue_pop) begin
                prep_valid <= 1'b1;
                next_y <= head[58] ? {15'd0, head[57]} : next_y + {15'd0, head[57]};
            end else if (prep_free) begin
                prep_valid <= 1'b0;
            end
        end
    end

    clk_gate u_prep_gate (
        .clk(clk),
        .enable(queue_pop | send),
        .test_mode(test_mode),
        .gclk(prep_clk)
    );

    always_ff @(posedge prep_clk) begin
        if (queue_pop) begin
            prep <= head;
            prep_y <= head_y;
            prep_length <= {1'b0, head[23:12]} - {1'b0, head[11:0]} + 13'd1;
            prep_sum <= {1'b0, head[23:12]} + {1'b0, head[11:0]};
        end else begin
            prep[56] <= 1'b0;
        end
    end

    // PARTIAL PRODUCTS
    // The x and y sums are multiplied in two halves of the run length over two stages.
    logic [ENTRY-1:0] mul;
    logic [15:0]      mul_y;
    logic [19:0]      mul_x_low;
    logic [17:0]      mul_x_high;
    logic [22:0]      mul_y_low;
    logic [20:0]      mul_y_high;
    logic             mul_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_valid <= 1'b0;
        end else if (send) begin
            mul_valid <= 1'b1;
        end else if (deliver) begin
            mul_valid <= 1'b0;
        end
    end

    clk_gate u_mul_gate (
        .clk(clk),
        .enable(send),
        .test_mode(test_mode),
        .gclk(mul_clk)
    );

    always_ff @(posedge mul_clk) begin
        mul <= prep;
        mul_y <= prep_y;
        mul_x_low <= prep_sum * prep_length[6:0];
        mul_x_high <= 18'(prep_sum * prep_length[12:7]);
        mul_y_low <= prep_y * prep_length[6:0];
        mul_y_high <= 21'(prep_y * prep_length[12:7]);
    end

    // OUTPUT REGISTER
    logic [24:0] x_product;
    logic        run_clk;

    assign x_product = {5'd0, mul_x_low} + {mul_x_high, 7'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid <= 1'b0;
        end else if (deliver) begin
            run_valid <= 1'b1;
        end else if (run_ready) begin
            run_valid <= 1'b0;
        end
    end

    clk_gate u_run_gate (
        .clk(clk),
        .enable(deliver),
        .test_mode(test_mode),
        .gclk(run_clk)
    );

    always_ff @(posedge run_clk) begin
        run_eol <= ~mul[56];
        run_open <= mul[59];
        run_frame_start <= mul[58];
        run_y <= mul_y;
        run_start <= mul[11:0];
        run_end <= mul[23:12];
        run_xsum <= x_product[24:1];
        run_ysum <= {5'd0, mul_y_low} + {mul_y_high, 7'd0};
        run_overlap <= mul[36:24];
        run_ap1 <= mul[45:37];
        run_ap2 <= mul[54:46];
        run_third <= mul[55];
    end

    // SCAN POSITION
    // While no record waits behind the cut stages, every record of the row still to come starts at the open run's
    // start or in the oldest group in the stages. The labeler passes the runs of the row above that end before it
    // while it waits, so that a run far to the right finds them passed.
    logic       scan_empty;
    logic [8:0] scan_group;

    assign scan_empty = (queue_count == QUEUE_COUNT'(0)) & ~prep_valid & ~mul_valid & ~run_valid;

    always_comb begin
        if (slot_valid) begin
            scan_group = slot_group;
        end else if (cut_valid) begin
            scan_group = cut_group;
        end else if (take_valid) begin
            scan_group = take_group;
        end else begin
            scan_group = beat;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= 1'b0;
            scan_x <= '0;
        end else begin
            scan_valid <= scan_empty & (slot_valid | cut_valid | take_valid | row_active);
            scan_x <= open_valid ? open_start : {scan_group, 3'd0};
        end
    end

    assign busy = row_active | take_valid | cut_valid | slot_valid | open_valid | (queue_count != QUEUE_COUNT'(0))
                | prep_valid | mul_valid | run_valid;

endmodule
