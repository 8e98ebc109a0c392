// Per-label blob features, updated by read-modify-write from the labeler's commands.
module blob_acc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // COMMANDS FROM THE LABELER
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [1:0]   cmd_op,
    input  logic [7:0]   cmd_label,
    input  logic [7:0]   cmd_other,
    input  logic [12:0]  cmd_area,
    input  logic [23:0]  cmd_xsum,
    input  logic [27:0]  cmd_ysum,
    input  logic [12:0]  cmd_overlap,
    input  logic [8:0]   cmd_ap1,
    input  logic [8:0]   cmd_ap2,
    input  logic         cmd_third,
    input  logic         cmd_mark,

    // FEATURE READS FOR RESULTS
    input  logic         feat_rd_valid,
    output logic         feat_rd_ready,
    input  logic [7:0]   feat_rd_label,
    input  logic         feat_rd_behind,   // another closed blob's record is still in work
    output logic         feat_data_valid,
    output logic [127:0] feat_data,
    output logic         feat_ap_read,     // the word's aperture field is not 0
    output logic [8:0]   feat_ap_addr,     // the word's aperture field

    output logic [2:0]   cmd_count,        // commands queued or in work
    output logic         cmd_done,         // the oldest command is finished
    output logic         busy
);

    localparam logic [1:0] OP_NEW   = 2'd0;
    localparam logic [1:0] OP_ADD   = 2'd1;
    localparam logic [1:0] OP_MERGE = 2'd2;

    localparam int DEPTH = 4;
    localparam int QW    = 116;

    // COMMAND QUEUE
    logic [QW-1:0] queue [DEPTH];
    logic [DEPTH-1:0] queue_valid;
    logic [1:0]    q_wr_ptr;
    logic [1:0]    q_rd_ptr;
    logic [2:0]    q_count;
    logic          q_push;
    logic          q_pop;

    assign cmd_ready = (q_count != 3'd4);
    assign cmd_count = q_count;
    assign cmd_done = q_pop;
    assign q_push = cmd_valid & cmd_ready;

    always_ff @(posedge clk) begin
        if (q_push) begin
            queue[q_wr_ptr] <= {cmd_op, cmd_label, cmd_other, cmd_area, cmd_xsum, cmd_ysum,
                                cmd_overlap, cmd_ap1, cmd_ap2, cmd_third, cmd_mark};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_wr_ptr    <= '0;
            q_rd_ptr    <= '0;
            q_count     <= '0;
            queue_valid <= '0;
        end else begin
            if (q_push) begin
                q_wr_ptr <= q_wr_ptr + 2'd1;
            end
            if (q_pop) begin
                q_rd_ptr <= q_rd_ptr + 2'd1;
            end
            q_count <= q_count + {2'd0, q_push} - {2'd0, q_pop};
            for (int i = 0; i < DEPTH; i++) begin
                if (q_push && q_wr_ptr == 2'(i)) begin
                    queue_valid[i] <= 1'b1;
                end else if (q_pop && q_rd_ptr == 2'(i)) begin
                    queue_valid[i] <= 1'b0;
                end
            end
        end
    end

    // FEATURE MEMORIES
    logic         mem_en;
    logic         mem_wr;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wr_data;
    logic [127:0] mem_rd_data;

    sram_1p_256x64 u_mem_feature_lo (
        .clk(clk),
        .en(mem_en),
        .wr(mem_wr),
        .addr(mem_addr),
        .wr_data(mem_wr_data[63:0]),
        .rd_data(mem_rd_data[63:0])
    );

    sram_1p_256x64 u_mem_feature_hi (
        .clk(clk),
        .en(mem_en),
        .wr(mem_wr),
        .addr(mem_addr),
        .wr_data(mem_wr_data[127:64]),
        .rd_data(mem_rd_data[127:64])
    );

    // HELD RECORD
    logic         held_valid;
    logic         held_dirty;
    logic [7:0]   held_label;
    logic [127:0] held_rec;

    // VICTIM RECORD
    // A record that leaves the held register waits here for a port cycle that no read needs.
    logic         vic_valid;
    logic [7:0]   vic_label;
    logic [127:0] vic_rec;

    // ISSUE PIPELINE
    // Commands are issued in order, at most one a cycle, and each completes exactly two cycles
    // later at the queue head, when its read data sits in the wrapper register. A completion
    // that replaces a dirty held record moves it to the victim register. When the victim is
    // still full in that cycle, it is written then, so no read may take the port in a cycle
    // where an issue that may write back completes on a full victim.
    typedef enum logic [2:0] {
        K_HIT,      // combine the command into the held record
        K_MISS,     // combine the command into the record read
        K_NEW,      // the command becomes the record
        K_LOAD,     // first half of a merge: target record into the held register
        K_OTHER,    // merged record read, target held
        K_SWAP      // target record read while the merged one is held
    } kind_t;

    logic [1:0]  iss_ptr;
    logic [2:0]  iss_count;    // queued commands not yet issued
    logic        p1_valid;
    logic [1:0]  p1_ptr;
    kind_t       p1_kind;
    logic [7:0]  p1_target;
    logic        p1_write;
    logic        p2_valid;
    kind_t       p2_kind;
    logic [7:0]  p2_target;
    logic        p2_write;

    logic [QW-1:0] iss_word;
    logic [1:0]  i_op;
    logic [7:0]  i_label;
    logic [7:0]  i_other;
    logic        i_valid;

    assign iss_word = queue[iss_ptr];
    assign i_op     = iss_word[115:114];
    assign i_label  = iss_word[113:106];
    assign i_other  = iss_word[105:98];
    assign i_valid  = (iss_count != 3'd0);

    // FEATURE READ REQUESTS
    logic         feat_port;       // feature read owns the port this cycle
    logic [1:0]   resp_stage;
    logic         resp_from_held;
    logic         resp_from_port;
    logic         resp_held_ap;    // a held record with an aperture
    logic [127:0] resp_rec;
    logic         label_pending;
    logic         feat_grant;

    always_comb begin
        label_pending = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (queue_valid[i]) begin
                if (queue[i][113:106] == feat_rd_label) begin
                    label_pending = 1'b1;
                end
                if (queue[i][115:114] == OP_MERGE && queue[i][105:98] == feat_rd_label) begin
                    label_pending = 1'b1;
                end
            end
        end
    end

    // One request at a time, so the read data register is never taken by two answers. A granted
    // read goes to the port in its own cycle, so it waits while the victim must be written. A
    // label whose only current copy is the victim waits for that write.
    // A read behind a record still in work waits while an ADD or MERGE is queued, because the reads
    // of a closing row end would otherwise take the port from the next row's ADDs while its runs
    // pile up in the group FIFO. Once the record in work has left, the read goes first again, so a
    // lone close never waits here.
    logic held_hit;
    logic vic_hit;
    logic vic_due;
    logic head_port;      // the command at the issue stage is an ADD or MERGE

    assign held_hit = held_valid & (held_label == feat_rd_label);
    assign vic_hit = vic_valid & (vic_label == feat_rd_label) & ~held_hit;
    assign vic_due = p2_write & vic_valid;
    assign feat_rd_ready = ~label_pending & (resp_stage == 2'd0) & ~vic_due & ~vic_hit & ~(feat_rd_behind & head_port);
    assign feat_grant = feat_rd_valid & feat_rd_ready;
    assign feat_port = feat_grant & ~held_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_stage <= '0;
        end else begin
            resp_stage <= {resp_stage[0], feat_grant};
        end
    end

    always_ff @(posedge clk) begin
        if (feat_grant) begin
            resp_from_held <= held_hit;
            resp_from_port <= ~held_hit;
            resp_held_ap   <= held_hit & (held_rec[104:96] != 9'd0);
            resp_rec       <= held_rec;
        end
    end

    assign feat_data_valid = resp_stage[1];
    assign feat_data = resp_from_held ? resp_rec : mem_rd_data;

    // APERTURE FIELD
    // blob_match drives the aperture macro's enable and address from these. They select on resp_from_port,
    // because resp_from_held loads all 128 bits of feat_data, and the held record's test is made at the grant.
    // resp_from_port is loaded with the inverse of resp_from_held so that synthesis keeps it as a flop of its own.
    assign feat_ap_read = (resp_from_port & (mem_rd_data[104:96] != 9'd0)) | resp_held_ap;
    assign feat_ap_addr = resp_from_port ? mem_rd_data[104:96] : resp_rec[104:96];

    // ISSUE
    logic       last_valid;
    logic [7:0] last_label;
    logic       label_busy;
    logic       other_busy;
    logic       port_free;
    logic       issue;
    logic       issue_advance;
    logic       issue_read;
    logic [7:0] issue_addr;
    kind_t      issue_kind;
    logic       issue_write;

    // label that the held register has once every issued command has completed
    always_comb begin
        if (p1_valid) begin
            last_valid = 1'b1;
            last_label = p1_target;
        end else if (p2_valid) begin
            last_valid = 1'b1;
            last_label = p2_target;
        end else begin
            last_valid = held_valid;
            last_label = held_label;
        end
    end

    // A record that is held or in flight is stale in memory, so its read waits.
    assign label_busy = (held_valid & held_label == i_label) | (p1_valid & p1_target == i_label) |
                        (p2_valid & p2_target == i_label) | (vic_valid & vic_label == i_label);
    assign other_busy = (held_valid & held_label == i_other) | (p1_valid & p1_target == i_other) |
                        (p2_valid & p2_target == i_other) | (vic_valid & vic_label == i_other);
    // A feature read holds off every issue that needs the port, except while it waits for a queued
    // command of its own label, which may need the port itself. A read behind a record in work
    // holds off only NEWs.
    logic write_hold;
    logic new_hold;

    assign write_hold = feat_rd_valid & ~label_pending & ~feat_rd_behind;
    assign new_hold   = feat_rd_valid & ~label_pending & feat_rd_behind;
    assign port_free  = ~vic_due;

    always_comb begin
        issue         = 1'b0;
        issue_advance = 1'b0;
        issue_read    = 1'b0;
        issue_addr    = i_label;
        issue_kind    = K_HIT;
        issue_write   = 1'b0;
        if (i_valid) begin
            if (i_op == OP_NEW) begin
                issue         = 1'b1;
                issue_advance = 1'b1;
                issue_kind    = K_NEW;
                issue_write   = 1'b1;
            end else if (i_op == OP_ADD) begin
                if (last_valid && last_label == i_label) begin
                    issue         = 1'b1;
                    issue_advance = 1'b1;
                    issue_kind    = K_HIT;
                end else if (!label_busy && port_free) begin
                    issue         = 1'b1;
                    issue_advance = 1'b1;
                    issue_read    = 1'b1;
                    issue_kind    = K_MISS;
                    issue_write   = 1'b1;
                end
            end else if (last_valid && last_label == i_label) begin
                if (!other_busy && port_free) begin
                    issue         = 1'b1;
                    issue_advance = 1'b1;
                    issue_read    = 1'b1;
                    issue_addr    = i_other;
                    issue_kind    = K_OTHER;
                end
            end else if (last_valid && last_label == i_other) begin
                if (!label_busy && port_free) begin
                    issue         = 1'b1;
                    issue_advance = 1'b1;
                    issue_read    = 1'b1;
                    issue_kind    = K_SWAP;
                end
            end else if (!label_busy && port_free) begin
                issue       = 1'b1;
                issue_read  = 1'b1;
                issue_kind  = K_LOAD;
                issue_write = 1'b1;
            end
        end

        // A waiting feature read also holds off issues whose completion may write back, or a
        // stream of new labels would take the port slot it needs for as long as it lasts.
        if (((issue_read || issue_write) && write_hold) || (issue_kind == K_NEW && new_hold)) begin
            issue         = 1'b0;
            issue_advance = 1'b0;
            issue_read    = 1'b0;
            issue_write   = 1'b0;
        end
    end

    // The command at the issue stage is registered ahead, so the read's grant does not wait for the queue's select.
    logic [1:0] next_iss_ptr;
    logic [2:0] next_iss_count;
    logic [1:0] next_head_op;

    assign next_iss_ptr   = iss_ptr + {1'b0, issue_advance};
    assign next_iss_count = iss_count + {2'd0, q_push} - {2'd0, issue_advance};
    assign next_head_op   = (q_push && q_wr_ptr == next_iss_ptr) ? cmd_op : queue[next_iss_ptr][115:114];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_port <= 1'b0;
        end else begin
            head_port <= (next_iss_count != 3'd0) & (next_head_op != OP_NEW);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_ptr   <= '0;
            iss_count <= '0;
            p1_valid  <= 1'b0;
            p1_ptr    <= '0;
            p2_valid  <= 1'b0;
            p1_write  <= 1'b0;
            p2_write  <= 1'b0;
            p1_kind   <= K_HIT;
            p2_kind   <= K_HIT;
            p1_target <= '0;
            p2_target <= '0;
        end else begin
            iss_ptr   <= next_iss_ptr;
            iss_count <= next_iss_count;
            p1_valid  <= issue;
            p1_ptr    <= iss_ptr;
            p1_kind   <= issue_kind;
            p1_target <= i_label;
            p1_write  <= issue & issue_write;
            p2_valid  <= p1_valid;
            p2_kind   <= p1_kind;
            p2_target <= p1_target;
            p2_write  <= p1_write;
        end
    end

    // RECORD COMBINE
    // The completing command's run is turned into a record one cycle ahead, from the queue
    // entry that the issue stage launched, so the completion starts from flops.
    logic [127:0] opd_a;
    logic [127:0] opd_b;
    logic [127:0] cmd_rec;
    logic [127:0] combined;
    logic [QW-1:0] p1_word;
    logic          p1_has_run;

    assign p1_word    = queue[p1_ptr];
    assign p1_has_run = (p1_word[115:114] == OP_NEW) | (p1_word[115:114] == OP_ADD);

    always_ff @(posedge clk) begin
        cmd_rec <= '0;
        if (p1_has_run) begin
            cmd_rec[15:0]    <= {3'd0, p1_word[97:85]};
            cmd_rec[43:16]   <= {4'd0, p1_word[84:61]};
            cmd_rec[59:44]   <= {3'd0, p1_word[32:20]};
            cmd_rec[95:64]   <= {4'd0, p1_word[60:33]};
            cmd_rec[104:96]  <= p1_word[19:11];
            cmd_rec[113:105] <= p1_word[10:2];
            cmd_rec[114]     <= p1_word[1];
        end
        cmd_rec[115] <= p1_has_run & p1_word[0];
    end

    label_combine u_combine (
        .a(opd_a),
        .b(opd_b),
        .sum(combined)
    );

    // COMPLETION AND PORT
    logic evict;

    assign evict = held_valid & held_dirty & (held_label != p2_target);

    logic         next_held_valid;
    logic         next_held_dirty;
    logic [7:0]   next_held_label;
    logic         load_held;
    logic         load_vic;
    logic         vic_write;

    always_comb begin
        q_pop           = 1'b0;
        mem_en          = 1'b0;
        mem_wr          = 1'b0;
        mem_addr        = issue_addr;
        mem_wr_data     = vic_rec;
        opd_a           = held_rec;
        opd_b           = cmd_rec;
        load_held       = 1'b0;
        load_vic        = 1'b0;
        vic_write       = 1'b0;
        next_held_valid = held_valid;
        next_held_dirty = held_dirty;
        next_held_label = held_label;

        if (feat_port) begin
            mem_en   = 1'b1;
            mem_addr = feat_rd_label;
        end else if (issue_read) begin
            mem_en = 1'b1;
        end else if (vic_valid) begin
            mem_en    = 1'b1;
            mem_wr    = 1'b1;
            mem_addr  = vic_label;
            vic_write = 1'b1;
        end

        if (p2_valid) begin
            load_held       = 1'b1;
            next_held_valid = 1'b1;
            next_held_label = p2_target;
            next_held_dirty = 1'b1;
            q_pop           = (p2_kind != K_LOAD);
            load_vic        = p2_write & evict;
            unique case (p2_kind)
                K_HIT: begin
                end
                K_MISS: begin
                    opd_a = mem_rd_data;
                end
                K_NEW: begin
                    opd_a = '0;
                end
                K_LOAD: begin
                    opd_a           = mem_rd_data;
                    opd_b           = '0;
                    next_held_dirty = 1'b0;
                end
                K_OTHER: begin
                    opd_b = mem_rd_data;
                end
                default: begin
                    // the merged label's record needs no write-back, it is never read again
                    opd_a = mem_rd_data;
                    opd_b = held_rec;
                end
            endcase
        end else if (!i_valid && !p1_valid && held_dirty && (!vic_valid || vic_write)) begin
            // idle write-back, through the victim
            load_vic        = 1'b1;
            next_held_dirty = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_dirty <= 1'b0;
            held_label <= '0;
        end else begin
            held_valid <= next_held_valid;
            held_dirty <= next_held_dirty;
            held_label <= next_held_label;
        end
    end

    always_ff @(posedge clk) begin
        if (load_held) begin
            held_rec <= combined;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vic_valid <= 1'b0;
            vic_label <= '0;
        end else begin
            if (load_vic) begin
                vic_valid <= 1'b1;
                vic_label <= held_label;
            end else if (vic_write) begin
                vic_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_vic) begin
            vic_rec <= held_rec;
        end
    end

    assign busy = (q_count != 3'd0) | held_dirty | vic_valid | (resp_stage != 2'd0);

endmodule
