// One-pass run labeler with union-find over the previous row and blob closing.
module run_label (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // RUNS
    input  logic        run_valid,
    output logic        run_ready,
    input  logic        run_eol,
    input  logic        run_open,
    input  logic        run_frame_start,
    input  logic [15:0] run_y,
    input  logic [11:0] run_start,
    input  logic [11:0] run_end,
    input  logic [23:0] run_xsum,
    input  logic [27:0] run_ysum,
    input  logic [12:0] run_overlap,
    input  logic [8:0]  run_ap1,
    input  logic [8:0]  run_ap2,
    input  logic        run_third,
    input  logic        scan_valid,
    input  logic [11:0] scan_x,

    // FEATURE COMMANDS
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [1:0]  cmd_op,
    output logic [7:0]  cmd_label,
    output logic [7:0]  cmd_other,
    output logic [12:0] cmd_area,
    output logic [23:0] cmd_xsum,
    output logic [27:0] cmd_ysum,
    output logic [12:0] cmd_overlap,
    output logic [8:0]  cmd_ap1,
    output logic [8:0]  cmd_ap2,
    output logic        cmd_third,
    output logic        cmd_mark,
    input  logic [2:0]  cmd_count,       // blob_acc's commands queued or in work
    input  logic        cmd_done,        // blob_acc finishes its oldest command

    // CLOSING BLOBS
    output logic        close_valid,
    input  logic        close_ready,
    output logic [7:0]  close_label,
    output logic [15:0] close_row,
    output logic        close_mark,
    input  logic        rel_valid,
    input  logic [7:0]  rel_label,

    // STATUS
    output logic        row_done,
    output logic        err_label_overflow,
    output logic        busy
);

    localparam logic [1:0] OP_NEW   = 2'd0;
    localparam logic [1:0] OP_ADD   = 2'd1;
    localparam logic [1:0] OP_MERGE = 2'd2;

    localparam int PB = 8;   // previous-row runs in flight

    // INPUT BUFFER
    localparam int IW = 127;

    logic [IW-1:0] in_word;
    logic [IW-1:0] in0;
    logic [IW-1:0] in1;
    logic          in0_valid;
    logic          in1_valid;
    logic          in_push;
    logic          in_pop;

    assign in_word = {run_open, run_eol, run_frame_start, run_y, run_start, run_end, run_xsum, run_ysum,
                      run_overlap, run_ap1, run_ap2, run_third};
    assign run_ready = ~in1_valid;
    assign in_push = run_valid & run_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in0_valid <= 1'b0;
            in1_valid <= 1'b0;
        end else begin
            if (in_pop) begin
                in0_valid <= in1_valid | in_push;
                in1_valid <= in1_valid & in_push;
            end else if (in_push) begin
                in0_valid <= 1'b1;
                in1_valid <= in0_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_pop) begin
            in0 <= in1_valid ? in1 : in_word;
            in1 <= in_word;
        end else if (in_push) begin
            if (in0_valid) begin
                in1 <= in_word;
            end else begin
                in0 <= in_word;
            end
        end
    end

    logic        c_open;
    logic        c_eol;
    logic        c_fs;
    logic [15:0] c_y;
    logic [11:0] c_start;
    logic [11:0] c_end;
    logic [23:0] c_xsum;
    logic [27:0] c_ysum;
    logic [12:0] c_overlap;
    logic [8:0]  c_ap1;
    logic [8:0]  c_ap2;
    logic        c_third;

    assign {c_open, c_eol, c_fs, c_y, c_start, c_end, c_xsum, c_ysum, c_overlap, c_ap1, c_ap2, c_third} = in0;

    // MEMORIES
    logic        runs_rd_en;
    logic [8:0]  runs_rd_addr;
    logic [31:0] runs_rd_data;
    logic        runs_wr_en;
    logic [8:0]  runs_wr_addr;
    logic [31:0] runs_wr_data;

    sram_2p_512x32 u_mem_runs (
        .clk(clk),
        .rd_en(runs_rd_en),
        .rd_addr(runs_rd_addr),
        .rd_data(runs_rd_data),
        .wr_en(runs_wr_en),
        .wr_addr(runs_wr_addr),
        .wr_data(runs_wr_data)
    );

    logic        eq_rd_en;
    logic [7:0]  eq_rd_addr;
    logic [15:0] eq_rd_data;
    logic        eq_wr_en;
    logic [7:0]  eq_wr_addr;
    logic [15:0] eq_wr_data;

    sram_2p_256x16 u_mem_equiv (
        .clk(clk),
        .rd_en(eq_rd_en),
        .rd_addr(eq_rd_addr),
        .rd_data(eq_rd_data),
        .wr_en(eq_wr_en),
        .wr_addr(eq_wr_addr),
        .wr_data(eq_wr_data)
    );

    // ROW STATE
    logic        cur_half;     // half written by the current row
    logic [8:0]  cur_count;    // runs written in the current row
    logic [8:0]  prev_count;   // runs of the previous row
    logic [8:0]  prev_read;    // previous-row runs fetched
    logic [8:0]  prev_used;    // previous-row runs passed by the walk
    logic [15:0] prev_y;
    logic        has_label;
    logic [7:0]  cur_label;
    logic        drop_seen;
    logic        above_drop;   // the previous row had dropped runs
    logic        feat_due;     // the run's label came from an open record, its features are still to be sent

    // UNION HISTORY
    // A find read sees unions written two cycles before it is issued, so its data is brought
    // up to date with the three unions decided since then. Buffer entries trail by one union
    // and the head is brought up to date as it is read, which keeps the union choice off the
    // entry update.
    logic       un_fire;
    logic [7:0] un_loser;
    logic [7:0] un_winner;
    logic [2:0] hist_valid;
    logic [7:0] hist_loser  [3];
    logic [7:0] hist_winner [3];

    function automatic logic [7:0] patch(input logic [7:0] value, input logic hv,
                                         input logic [7:0] hl, input logic [7:0] hw);
        return (hv && value == hl) ? hw : value;
    endfunction

    // PREVIOUS-ROW RUN BUFFER
    logic [11:0] pb_start    [PB];
    logic [11:0] pb_end      [PB];
    logic [7:0]  pb_node     [PB];
    logic [7:0]  pb_orig     [PB];
    logic [1:0]  pb_hops     [PB];
    logic [PB-1:0] pb_loaded;
    logic [PB-1:0] pb_resolved;
    logic [PB-1:0] pb_inflight;
    logic [2:0]  pb_head;
    logic [2:0]  pb_tail;
    logic [3:0]  pb_count;

    logic        fetch_stop;
    logic        fetch_issue;
    logic        rs1_valid;
    logic [2:0]  rs1_entry;
    logic        rs2_valid;
    logic [2:0]  rs2_entry;

    assign fetch_stop  = in0_valid & c_eol;
    assign fetch_issue = ~fetch_stop & (prev_read != prev_count) & (pb_count != 4'(PB));
    assign runs_rd_en   = fetch_issue;
    assign runs_rd_addr = {~cur_half, prev_read[7:0]};

    // FIND ISSUE
    logic [PB-1:0] find_ready;
    logic          find_any;
    logic [2:0]    find_entry;
    logic          find_issue;
    logic          f1_valid;
    logic [2:0]    f1_entry;
    logic [7:0]    f1_node;
    logic          f2_valid;
    logic [2:0]    f2_entry;
    logic [7:0]    f2_node;

    // The oldest ready entry from the head on is granted one-hot, and the write hazard is
    // compared on every entry in parallel, which keeps the head and node muxes out of find_issue.
    logic [PB-1:0] find_grant;
    logic [PB-1:0] node_hazard;

    always_comb begin
        find_ready = pb_loaded & ~pb_resolved & ~pb_inflight;
        find_any   = |find_ready;
        for (int i = 0; i < PB; i++) begin
            find_grant[i]  = find_ready[i];
            node_hazard[i] = eq_wr_en & (eq_wr_addr == pb_node[i]);
            for (int j = 0; j < PB; j++) begin
                if (find_ready[j] && (3'(j) - pb_head) < (3'(i) - pb_head)) begin
                    find_grant[i] = 1'b0;
                end
            end
        end
        find_entry = pb_head;
        if (find_any) begin
            find_entry = '0;
            for (int i = 0; i < PB; i++) begin
                find_entry = find_entry | (find_grant[i] ? 3'(i) : 3'd0);
            end
        end
    end

    assign find_issue = find_any & ~fetch_stop & ~(|(find_grant & node_hazard));

    // FIND RESULT
    logic       land_root;
    logic [7:0] land_value;
    logic [7:0] land_patched;
    logic       land_compress;

    always_comb begin
        land_root    = (eq_rd_data[7:0] == f2_node);
        land_value   = land_root ? f2_node : eq_rd_data[7:0];
        land_patched = patch(land_value, hist_valid[2], hist_loser[2], hist_winner[2]);
        land_patched = patch(land_patched, hist_valid[1], hist_loser[1], hist_winner[1]);
        land_patched = patch(land_patched, hist_valid[0], hist_loser[0], hist_winner[0]);
        land_compress = f2_valid & land_root & (pb_hops[f2_entry] == 2'd2);
    end

    // LABEL VECTORS
    logic [255:0] seen_prev;   // roots with a run in the previous row
    logic [255:0] seen_cur;    // roots with a run in the current row
    logic [255:0] lost_new;    // losers of this row
    logic [255:0] lost_old;    // losers of the previous row
    logic [255:0] fresh;       // closed at the last row end, row in fresh_row
    logic [255:0] stored;      // closed earlier, row kept in the equivalence memory
    logic [255:0] free;
    logic [15:0]  fresh_row;
    logic         fresh_mark;    // the fresh set closed at the end of a row that dropped a run, or the row after
    logic [255:0] stored_mark;
    logic         swap_mark;

    logic       op_seen;
    logic [7:0] op_seen_label;

    // FRESH HEAD
    // The lowest fresh label is kept in registers, so the close decision and the command compare start from a
    // register and not from an encoder over the 256 fresh flops. The next one is picked from the rest of the set
    // a cycle ahead, and the row swap loads the early close's pick, which is the lowest of the closing set.
    logic         fresh_any;       // fresh holds a label, and fresh_label is its lowest
    logic [7:0]   fresh_label;
    logic [255:0] fresh_lowest;
    logic [255:0] fresh_rest;
    logic         rest_any;
    logic [7:0]   rest_label;
    logic         fresh_take;

    // The decode is written as compares, because synthesis would otherwise share one shifter with the stored
    // clear's decode, which are never used together, and put the stored issue ahead of the next pick.
    always_comb begin
        for (int i = 0; i < 256; i++) begin
            fresh_lowest[i] = (fresh_label == 8'(i));
        end
    end

    assign fresh_rest = fresh & ~fresh_lowest;

    label_pick u_pick_fresh (
        .bits(fresh_rest),
        .any(rest_any),
        .index(rest_label)
    );

    // FREE LABELS
    logic       cand_valid;
    logic [7:0] cand;
    logic       cand_take;
    logic       free_any;
    logic [7:0] free_index;

    label_pick u_pick_free (
        .bits(free),
        .any(free_any),
        .index(free_index)
    );

    // MERGE STEP
    logic        prev_done;
    logic        p_avail;
    logic [11:0] p_start;
    logic [11:0] p_end;
    logic [7:0]  p_root;
    logic        p_before;
    logic        half_full;
    logic        cmd_free;
    logic [12:0] c_area;

    // The head entry is read from its own registers, kept equal to pb_*[pb_head] by the
    // buffer control, and its root is patched with the last union here.
    logic        head_avail;
    logic [11:0] head_start;
    logic [11:0] head_end;
    logic [7:0]  head_node;
    logic        root_patched;
    logic        root_same;     // p_root == cur_label
    logic        root_seen;     // seen_cur[p_root]

    assign prev_done    = c_fs | (prev_used == prev_count);
    assign p_avail      = head_avail;
    assign p_start      = head_start;
    assign p_end        = head_end;
    assign root_patched = hist_valid[0] & (head_node == hist_loser[0]);
    assign p_root       = root_patched ? hist_winner[0] : head_node;
    // Both candidates are compared and looked up before the patch picks one. The pick is an
    // AND-OR, because a mux between two compares is folded back into one compare behind the mux.
    assign root_same    = (root_patched & (hist_winner[0] == cur_label)) | (~root_patched & (head_node == cur_label));
    assign root_seen    = (root_patched & seen_cur[hist_winner[0]]) | (~root_patched & seen_cur[head_node]);
    assign p_before     = p_end < c_start;
    assign half_full    = cur_count[8];
    assign cmd_free     = ~cmd_valid | cmd_ready;
    assign c_area       = {1'b0, c_end} - {1'b0, c_start} + 13'd1;

    logic        p_pop;
    logic        run_done;
    logic        run_drop;
    logic        step_cmd;
    logic [1:0]  step_op;
    logic [7:0]  step_label;
    logic [7:0]  step_other;
    logic        run_write;
    logic [7:0]  run_write_label;
    logic        init_write;
    logic        next_has_label;
    logic [7:0]  next_cur_label;
    logic        set_seen;
    logic        eol_go;

    // Step cases
    logic row_end;
    logic run_step;
    logic prev_live;
    logic run_over;        // run meets the head entry
    logic run_alone;       // run meets no previous-row run
    logic over_go;
    logic end_reached;
    logic head_passed;
    logic add_due;         // the last record of the run still has to send its ADD
    logic add_hold;        // a join takes the command, so the run waits a step for its ADD
    logic add_send;

    assign row_end     = in0_valid & c_eol;
    assign run_step    = in0_valid & ~c_eol;
    assign prev_live   = ~prev_done & p_avail;
    assign run_over    = run_step & prev_live & ~p_before & (p_start <= c_end);
    assign run_alone   = run_step & (prev_done | (prev_live & ~p_before & (p_start > c_end)));
    assign add_due     = feat_due & ~c_open;
    assign add_hold    = add_due & ~root_same;
    assign over_go     = ~half_full & (cmd_free | (has_label & root_same & ~add_due));
    assign end_reached = p_end >= c_end;
    assign head_passed = p_end <= c_end;

    // Scan pass
    // With no record to work on, a head run that ends before the cut stages' scan position can meet no run still to
    // come in this row, so it is passed at once rather than walked when the next run arrives.
    logic scan_pass;

    assign scan_pass = ~in0_valid & scan_valid & p_avail & (prev_used != prev_count) & (p_end < scan_x);

    // Row end
    // Row end waits for reads in flight, so the closed set is final. The vector updates of the
    // last run are folded into the row swap.
    logic row_quiet;
    logic end_pending;    // the last row end waits for blob_acc's commands ahead of it

    assign row_quiet  = ~rs1_valid & ~rs2_valid & ~f1_valid & ~f2_valid & ~fresh_any & ~end_pending;
    assign eol_go     = row_end & row_quiet;

    // Run strobes
    // Written as sums of the step cases, so the head compares reach them in two levels. An open record
    // joins and takes a label but never finishes, writes or drops a run. It stays until the next record of its
    // run arrives and is replaced by it in that cycle, so it never takes a step of its own and never holds
    // run_ready low.
    assign un_fire    = run_over & over_go & has_label & ~root_same;
    assign init_write = run_alone & ~half_full & ~has_label & cand_valid & cmd_free & ~c_open;
    assign cand_take  = init_write;
    assign run_done   = (run_over & over_go & end_reached & ~c_open & ~(has_label & add_hold)) |
                        (run_alone & ~half_full & ~c_open & ((has_label & ~add_due) | ((has_label | cand_valid) & cmd_free)));
    assign run_write  = run_done;
    assign set_seen   = run_done;
    assign run_drop   = (run_over & half_full & end_reached & ~c_open) |
                        (run_alone & ~c_open & (half_full | (~has_label & ~cand_valid)));
    assign add_send   = (run_over & over_go & has_label & root_same & add_due) |
                        (run_alone & ~half_full & add_due & cmd_free);
    assign p_pop      = (run_step & prev_live & p_before) | scan_pass |
                        (run_over & (half_full | over_go) & head_passed);
    assign step_cmd   = (run_over & over_go & ~(has_label & root_same & ~add_due)) | init_write |
                        (run_alone & ~half_full & add_due & cmd_free);
    assign in_pop     = (run_over & end_reached & ~c_open & (half_full | (over_go & ~(has_label & add_hold)))) |
                        (run_alone & ~c_open & (half_full | cmd_free | (has_label & ~add_due) | (~has_label & ~cand_valid))) |
                        (run_step & c_open & (in1_valid | in_push)) |
                        eol_go;

    // Command and label values
    // A root that already labels runs written in this row wins over one that does not, so
    // those runs keep naming a root and the next row finds them in one read. Without this a
    // comb whose gaps are joined tooth by tooth builds one long chain.
    logic union_swap;

    assign union_swap = root_seen & ~seen_cur[cur_label];
    assign un_loser   = union_swap ? cur_label : p_root;
    assign un_winner  = union_swap ? p_root : cur_label;

    always_comb begin
        if (run_alone) begin
            step_op    = has_label ? OP_ADD : OP_NEW;
            step_label = has_label ? cur_label : cand;
        end else if (has_label && root_same) begin
            step_op    = OP_ADD;
            step_label = cur_label;
        end else if (has_label) begin
            step_op    = OP_MERGE;
            step_label = un_winner;
        end else begin
            step_op    = OP_ADD;
            step_label = p_root;
        end
        step_other = has_label ? un_loser : p_root;

        if (run_alone) begin
            run_write_label = has_label ? cur_label : cand;
        end else begin
            run_write_label = has_label ? un_winner : p_root;
        end

        if (run_over && over_go) begin
            next_has_label = c_open | ~end_reached | (has_label & add_hold);
            next_cur_label = has_label ? un_winner : p_root;
        end else begin
            next_has_label = has_label & ~(run_alone & ~half_full & ~c_open & (~add_due | cmd_free));
            next_cur_label = cur_label;
        end
    end

    // CLOSING
    logic       stored_any;
    logic [7:0] stored_label;
    logic       pick_valid;
    logic [7:0] pick_label;
    logic       cr1_valid;
    logic [7:0] cr1_label;
    logic       cr2_valid;
    logic [7:0] cr2_label;
    logic       cr1_mark;
    logic       cr2_mark;
    logic       cr_busy;
    logic       out_free;
    logic       cmd_hits_fresh;
    logic       fresh_out;
    logic       fresh_spill;
    logic       fresh_wait;    // spills unless a union or new label takes the write port
    logic       stored_issue;

    label_pick u_pick_stored (
        .bits(stored),
        .any(stored_any),
        .index(stored_label)
    );

    assign cr_busy  = cr1_valid | cr2_valid;
    assign out_free = ~close_valid | close_ready;
    assign cmd_hits_fresh = cmd_valid & ~cmd_ready & ((fresh_label == cmd_label) | (fresh_label == cmd_other));

    logic       mv;
    logic [7:0] mv_l;

    assign mv   = hist_valid[0];
    assign mv_l = hist_loser[0];

    // ROW SWAP VECTORS
    // The last run's seen bit and union clear may still be pending at the row end, so they are
    // applied here on the way into the swap.
    logic [255:0] op_bits;
    logic [255:0] mv_bits;
    logic [255:0] swap_cur;
    logic [255:0] swap_fresh;

    assign op_bits    = op_seen ? (256'd1 << op_seen_label) : 256'd0;
    assign mv_bits    = mv ? (256'd1 << mv_l) : 256'd0;
    assign swap_cur   = (seen_cur & ~mv_bits) | op_bits;
    assign swap_fresh = seen_prev & ~mv_bits & ~swap_cur;

    // OVERFLOW MARK OF THE CLOSING SET
    // Blobs closing now have their last run in the row above. They are marked when this row dropped a run, unless
    // it starts a frame, or when the row above did.
    assign swap_mark  = (drop_seen & ~c_fs) | above_drop;

    // EARLY CLOSE
    // The lowest closing blob is sent in the row-end cycle itself, which takes a cycle off the
    // lone-result latency. In the next cycle fresh still holds it as its lowest bit, and that bit
    // is then cleared with no output.
    // The pending union clear and seen bit remove at most two labels from the closing set, so the
    // lowest three closing labels are picked from registers alone and the pending labels only
    // choose among them. This keeps the union history off the encoder.
    logic [255:0] closing;
    logic [2:0]   first_valid;
    logic [7:0]   first_label [3];
    logic [2:0]   first_keep;
    logic [2:0]   first_names_cmd;
    logic         early_any;
    logic [7:0]   early_label;
    logic         early_names_cmd;
    logic         early_close;
    logic         early_sent;
    logic         fresh_skip;

    assign closing = seen_prev & ~seen_cur;

    label_first3 u_first_closing (
        .bits(closing),
        .valid(first_valid),
        .index(first_label)
    );

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            first_keep[k] = first_valid[k] & ~(mv & (first_label[k] == mv_l)) &
                            ~(op_seen & (first_label[k] == op_seen_label));
            first_names_cmd[k] = (cmd_label == first_label[k]) | (cmd_other == first_label[k]);
        end

        if (first_keep[0]) begin
            early_label     = first_label[0];
            early_names_cmd = first_names_cmd[0];
        end else if (first_keep[1]) begin
            early_label     = first_label[1];
            early_names_cmd = first_names_cmd[1];
        end else if (first_keep[2]) begin
            early_label     = first_label[2];
            early_names_cmd = first_names_cmd[2];
        end else begin
            early_label     = 8'd0;
            early_names_cmd = 1'b0;
        end
    end

    assign early_any   = |first_keep;
    assign early_close = eol_go & early_any & out_free & ~cr_busy & ~(cmd_valid & ~cmd_ready & early_names_cmd);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_sent <= 1'b0;
        end else begin
            early_sent <= early_close;
        end
    end

    // A close waits until the command register no longer holds a command for its label, so
    // blob_acc has every update queued before blob_match can ask for the record. The union and
    // new-label strobes arrive late, so they gate the spill last.
    assign fresh_wait  = fresh_any & ~early_sent & ~(out_free & ~cr_busy & ~cmd_hits_fresh);
    assign fresh_spill = fresh_wait & ~un_fire & ~init_write;

    always_comb begin
        fresh_out    = 1'b0;
        fresh_skip   = 1'b0;
        stored_issue = 1'b0;
        if (fresh_any) begin
            if (early_sent) begin
                fresh_skip = 1'b1;
            end else if (out_free && !cr_busy && !cmd_hits_fresh) begin
                fresh_out = 1'b1;
            end
        end else if (pick_valid && stored[pick_label] && !close_valid && !cr_busy && !find_issue &&
                     !(in0_valid && c_eol) && !(eq_wr_en && eq_wr_addr == pick_label)) begin
            stored_issue = 1'b1;
        end
    end

    // The stored pick is registered ahead of the read address to keep the encoder off the
    // memory input.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_label <= '0;
            cr1_valid  <= 1'b0;
            cr2_valid  <= 1'b0;
        end else begin
            pick_valid <= stored_any;
            pick_label <= stored_label;
            cr1_valid  <= stored_issue;
            cr2_valid  <= cr1_valid;
        end
    end

    always_ff @(posedge clk) begin
        cr1_label <= pick_label;
        cr2_label <= cr1_label;
        cr1_mark  <= stored_mark[pick_label];
        cr2_mark  <= cr1_mark;
    end

    // EQUIVALENCE READ PORT
    assign eq_rd_en   = find_issue | stored_issue;
    assign eq_rd_addr = find_issue ? pb_node[find_entry] : pick_label;

    // EQUIVALENCE WRITE PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_wr_en   <= 1'b0;
            eq_wr_addr <= '0;
            eq_wr_data <= '0;
        end else begin
            eq_wr_en <= un_fire | init_write | fresh_wait | land_compress;
            if (un_fire) begin
                eq_wr_addr <= un_loser;
                eq_wr_data <= {8'd0, un_winner};
            end else if (init_write) begin
                eq_wr_addr <= cand;
                eq_wr_data <= {8'd0, cand};
            end else if (fresh_wait) begin
                eq_wr_addr <= fresh_label;
                eq_wr_data <= fresh_row;
            end else begin
                eq_wr_addr <= pb_orig[f2_entry];
                eq_wr_data <= {8'd0, land_patched};
            end
        end
    end

    // RUN WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            runs_wr_en <= 1'b0;
        end else begin
            runs_wr_en <= run_write;
        end
    end

    always_ff @(posedge clk) begin
        runs_wr_addr <= {cur_half, cur_count[7:0]};
        runs_wr_data <= {c_start, c_end, run_write_label};
    end

    // FEATURE COMMAND REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= (cmd_valid & ~cmd_ready) | step_cmd;
        end
    end

    always_ff @(posedge clk) begin
        // An open record's ADD only loads the label's record, since the run's sums are not known yet
        if (step_cmd) begin
            cmd_op      <= step_op;
            cmd_label   <= step_label;
            cmd_other   <= step_other;
            cmd_area    <= c_open ? 13'd0 : c_area;
            cmd_xsum    <= c_open ? 24'd0 : c_xsum;
            cmd_ysum    <= c_open ? 28'd0 : c_ysum;
            cmd_overlap <= c_open ? 13'd0 : c_overlap;
            cmd_ap1     <= c_open ? 9'd0 : c_ap1;
            cmd_ap2     <= c_open ? 9'd0 : c_ap2;
            cmd_third   <= c_third & ~c_open;
            cmd_mark    <= above_drop & ~c_fs;
        end
    end

    // CLOSE OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_label <= '0;
            close_row   <= '0;
            close_mark  <= 1'b0;
        end else begin
            close_valid <= (close_valid & ~close_ready) | early_close | fresh_out | cr2_valid;
            if (early_close) begin
                close_label <= early_label;
                close_row   <= prev_y;
                close_mark  <= swap_mark;
            end else if (fresh_out) begin
                close_label <= fresh_label;
                close_row   <= fresh_row;
                close_mark  <= fresh_mark;
            end else if (cr2_valid) begin
                close_label <= cr2_label;
                close_row   <= eq_rd_data;
                close_mark  <= cr2_mark;
            end
        end
    end

    // ROW STATE UPDATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_half    <= 1'b0;
            cur_count   <= '0;
            prev_count  <= '0;
            prev_read   <= '0;
            prev_used   <= '0;
            prev_y      <= '0;
            has_label   <= 1'b0;
            cur_label   <= '0;
            drop_seen   <= 1'b0;
            above_drop  <= 1'b0;
            feat_due    <= 1'b0;
            err_label_overflow <= 1'b0;
        end else begin
            err_label_overflow <= run_drop;
            has_label <= next_has_label;
            feat_due  <= (feat_due & ~add_send) | (run_over & over_go & ~has_label & c_open);
            cur_label <= next_cur_label;
            if (eol_go) begin
                cur_half    <= ~cur_half;
                cur_count   <= '0;
                prev_count  <= cur_count;
                prev_read   <= '0;
                prev_used   <= '0;
                prev_y      <= c_y;
                drop_seen   <= 1'b0;
                above_drop  <= drop_seen;
            end else begin
                if (run_write) begin
                    cur_count <= cur_count + 9'd1;
                end
                if (fetch_issue) begin
                    prev_read <= prev_read + 9'd1;
                end
                if (p_pop) begin
                    prev_used <= prev_used + 9'd1;
                end
                if (run_drop) begin
                    drop_seen <= 1'b1;
                end
            end
        end
    end

    // BUFFER CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_head     <= '0;
            pb_tail     <= '0;
            pb_count    <= '0;
            pb_loaded   <= '0;
            pb_resolved <= '0;
            pb_inflight <= '0;
            rs1_valid   <= 1'b0;
            rs1_entry   <= '0;
            rs2_valid   <= 1'b0;
            rs2_entry   <= '0;
            f1_valid    <= 1'b0;
            f1_entry    <= '0;
            f1_node     <= '0;
            f2_valid    <= 1'b0;
            f2_entry    <= '0;
            f2_node     <= '0;
        end else begin
            rs1_valid <= fetch_issue;
            rs1_entry <= pb_tail;
            rs2_valid <= rs1_valid;
            rs2_entry <= rs1_entry;
            f1_valid  <= find_issue;
            f1_entry  <= find_entry;
            f1_node   <= pb_node[find_entry];
            f2_valid  <= f1_valid;
            f2_entry  <= f1_entry;
            f2_node   <= f1_node;

            if (eol_go) begin
                pb_head     <= '0;
                pb_tail     <= '0;
                pb_count    <= '0;
                pb_loaded   <= '0;
                pb_resolved <= '0;
                pb_inflight <= '0;
            end else begin
                if (fetch_issue) begin
                    pb_tail <= pb_tail + 3'd1;
                end
                if (p_pop) begin
                    pb_head <= pb_head + 3'd1;
                end
                pb_count <= pb_count + {3'd0, fetch_issue} - {3'd0, p_pop};
                for (int i = 0; i < PB; i++) begin
                    if (p_pop && pb_head == 3'(i)) begin
                        pb_loaded[i]   <= 1'b0;
                        pb_resolved[i] <= 1'b0;
                    end
                    if (rs2_valid && rs2_entry == 3'(i)) begin
                        pb_loaded[i]   <= 1'b1;
                        pb_resolved[i] <= 1'b0;
                    end
                    if (find_issue && find_entry == 3'(i)) begin
                        pb_inflight[i] <= 1'b1;
                    end
                    if (f2_valid && f2_entry == 3'(i)) begin
                        pb_inflight[i] <= 1'b0;
                        pb_resolved[i] <= land_root;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < PB; i++) begin
            if (rs2_valid && rs2_entry == 3'(i)) begin
                pb_start[i] <= runs_rd_data[31:20];
                pb_end[i]   <= runs_rd_data[19:8];
                pb_node[i]  <= runs_rd_data[7:0];
                pb_orig[i]  <= runs_rd_data[7:0];
                pb_hops[i]  <= 2'd0;
            end else if (f2_valid && f2_entry == 3'(i)) begin
                pb_node[i] <= land_patched;
                if (!land_root && pb_hops[i] != 2'd2) begin
                    pb_hops[i] <= pb_hops[i] + 2'd1;
                end
            end else begin
                pb_node[i] <= patch(pb_node[i], hist_valid[0], hist_loser[0], hist_winner[0]);
            end
        end
    end

    // HEAD ENTRY COPY
    // The copy takes the value that pb_*[pb_head] will hold after this edge, from entry 0 on a
    // restart, the next entry on a pop, and the head entry otherwise. Every entry's next value is
    // formed first, and the head and next entries are picked from them with one-hot AND-OR
    // selects. A mux between two indexed reads would be merged by synthesis into one read at a
    // muxed index, which puts p_pop ahead of the whole read.
    logic [PB-1:0] entry_load;
    logic [PB-1:0] entry_find;
    logic [PB-1:0] entry_loaded;
    logic [PB-1:0] entry_resolved;
    logic [11:0]   entry_start [PB];
    logic [11:0]   entry_end   [PB];
    logic [7:0]    entry_node  [PB];
    logic [PB-1:0] head_select;
    logic [PB-1:0] step_select;
    logic          head_restart;
    logic          head_keep;
    logic          head_advance;
    logic          stay_avail;
    logic          step_avail;
    logic [11:0]   stay_start;
    logic [11:0]   step_start;
    logic [11:0]   stay_end;
    logic [11:0]   step_end;
    logic [7:0]    stay_node;
    logic [7:0]    step_node;

    always_comb begin
        for (int i = 0; i < PB; i++) begin
            entry_load[i]     = rs2_valid & (rs2_entry == 3'(i));
            entry_find[i]     = f2_valid & (f2_entry == 3'(i));
            entry_loaded[i]   = entry_load[i] | pb_loaded[i];
            entry_resolved[i] = entry_find[i] ? land_root : (~entry_load[i] & pb_resolved[i]);
            if (entry_load[i]) begin
                entry_start[i] = runs_rd_data[31:20];
                entry_end[i]   = runs_rd_data[19:8];
                entry_node[i]  = runs_rd_data[7:0];
            end else begin
                entry_start[i] = pb_start[i];
                entry_end[i]   = pb_end[i];
                entry_node[i]  = entry_find[i] ? land_patched :
                                 patch(pb_node[i], hist_valid[0], hist_loser[0], hist_winner[0]);
            end
        end
    end

    assign head_select = PB'(1) << pb_head;
    assign step_select = {head_select[PB-2:0], head_select[PB-1]};

    always_comb begin
        stay_avail = 1'b0;
        step_avail = 1'b0;
        stay_start = '0;
        step_start = '0;
        stay_end   = '0;
        step_end   = '0;
        stay_node  = '0;
        step_node  = '0;
        for (int i = 0; i < PB; i++) begin
            stay_avail = stay_avail | (head_select[i] & entry_loaded[i] & entry_resolved[i]);
            step_avail = step_avail | (step_select[i] & entry_loaded[i] & entry_resolved[i]);
            stay_start = stay_start | ({12{head_select[i]}} & entry_start[i]);
            step_start = step_start | ({12{step_select[i]}} & entry_start[i]);
            stay_end   = stay_end | ({12{head_select[i]}} & entry_end[i]);
            step_end   = step_end | ({12{step_select[i]}} & entry_end[i]);
            stay_node  = stay_node | ({8{head_select[i]}} & entry_node[i]);
            step_node  = step_node | ({8{step_select[i]}} & entry_node[i]);
        end
        stay_avail = stay_avail & ((pb_count != 4'd0) | fetch_issue);
        step_avail = step_avail & ((pb_count != 4'd1) | fetch_issue);
    end

    assign head_restart = eol_go;
    assign head_keep    = ~head_restart & ~p_pop;
    assign head_advance = ~head_restart & p_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_avail <= 1'b0;
        end else begin
            head_avail <= (head_keep & stay_avail) | (head_advance & step_avail);
        end
    end

    always_ff @(posedge clk) begin
        head_start <= ({12{head_restart}} & entry_start[0]) | ({12{head_keep}} & stay_start) |
                      ({12{head_advance}} & step_start);
        head_end   <= ({12{head_restart}} & entry_end[0]) | ({12{head_keep}} & stay_end) |
                      ({12{head_advance}} & step_end);
        head_node  <= ({8{head_restart}} & entry_node[0]) | ({8{head_keep}} & stay_node) |
                      ({8{head_advance}} & step_node);
    end

    // UNION HISTORY AND VECTOR OPERATIONS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_valid <= '0;
            op_seen    <= 1'b0;
        end else begin
            hist_valid <= {hist_valid[1:0], un_fire};
            op_seen    <= set_seen;
        end
    end

    always_ff @(posedge clk) begin
        hist_loser[0]  <= un_loser;
        hist_winner[0] <= un_winner;
        hist_loser[1]  <= hist_loser[0];
        hist_winner[1] <= hist_winner[0];
        hist_loser[2]  <= hist_loser[1];
        hist_winner[2] <= hist_winner[1];
        op_seen_label  <= run_write_label;
    end

    logic [255:0] stored_set;
    logic [255:0] stored_clear;
    logic [255:0] fresh_clear;   // a bit each, so that fresh gets no shared clock gate

    assign stored_set   = fresh_wait ? fresh_lowest : 256'd0;

    // A label outside the stored set follows fresh_mark, so it holds the right flag once it spills. This keeps
    // the late spill strobe off the 256 flops.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 256; i++) begin
            if (!stored[i]) begin
                stored_mark[i] <= fresh_mark;
            end
        end
    end
    assign fresh_take   = fresh_out | fresh_spill | fresh_skip;
    assign fresh_clear  = fresh_take ? fresh_lowest : 256'd0;
    // Compares again, so that the stored issue does not share a shifter with the row swap's decodes.
    always_comb begin
        for (int i = 0; i < 256; i++) begin
            stored_clear[i] = stored_issue & (pick_label == 8'(i));
        end
    end

    // A union clears the loser's bits. The winner needs none of them, because it labels the
    // run being written and so is seen in the current row. The clear trails the union by one
    // cycle, and a row end in that cycle takes it into the swap.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_prev <= '0;
            seen_cur  <= '0;
            lost_new  <= '0;
            lost_old  <= '0;
            fresh     <= '0;
            stored    <= '0;
            fresh_row <= '0;
            fresh_mark <= 1'b0;
        end else begin
            if (eol_go) begin
                seen_prev <= swap_cur;
                seen_cur  <= '0;
                lost_old  <= lost_new | mv_bits;
                lost_new  <= '0;
                fresh     <= swap_fresh;
                fresh_row <= prev_y;
                fresh_mark <= swap_mark;
            end else begin
                if (mv) begin
                    seen_prev[mv_l] <= 1'b0;
                    seen_cur[mv_l]  <= 1'b0;
                    lost_new[mv_l]  <= 1'b1;
                end
                if (op_seen) begin
                    seen_cur[op_seen_label] <= 1'b1;
                end
                fresh <= fresh & ~fresh_clear;
            end
            if (un_fire || init_write) begin
                stored <= stored & ~stored_clear;
            end else begin
                stored <= (stored | stored_set) & ~stored_clear;
            end
        end
    end

    // FRESH HEAD UPDATE
    // Each label bit loads only when it changes, so synthesis gives the nine flops no shared clock gate on the late
    // take strobe.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh_any   <= 1'b0;
            fresh_label <= '0;
        end else begin
            if (eol_go) begin
                fresh_any <= early_any;
            end else if (fresh_take) begin
                fresh_any <= rest_any;
            end
            for (int i = 0; i < 8; i++) begin
                if (eol_go ? (early_label[i] != fresh_label[i]) : (fresh_take && rest_label[i] != fresh_label[i])) begin
                    fresh_label[i] <= ~fresh_label[i];
                end
            end
        end
    end

    // FREE BITMAP
    // The bitmap sits behind its own clock gate, since it changes only on allocation,
    // release and row ends.
    logic free_clk;
    logic free_enable;
    logic free_reserve;

    assign free_reserve = (~cand_valid | cand_take) & free_any;
    // The gate also opens during reset, so the gated flops see their reset even when
    // it is asserted with no falling edge (power-up with the reset already low).
    assign free_enable  = free_reserve | rel_valid | eol_go | ~rst_n;

    clk_gate u_free_gate (
        .clk(clk),
        .enable(free_enable),
        .test_mode(test_mode),
        .gclk(free_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= '1;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if ((free_reserve && free_index == 8'(i))) begin
                    free[i] <= 1'b0;
                end else if ((rel_valid && rel_label == 8'(i)) || (eol_go && lost_old[i])) begin
                    free[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand       <= '0;
        end else if (free_reserve) begin
            cand_valid <= 1'b1;
            cand       <= free_index;
        end else if (cand_take) begin
            cand_valid <= 1'b0;
        end
    end

    // ROW DONE
    // A row is done once its row end is applied and blob_acc has finished every command ahead of it, which it does in
    // order. A blob that the row end closes then has no command of its own left, so its read waits for no update.
    // The next row end waits for the count, so rows are done one at a time and in order.
    logic [2:0] ahead;         // commands in the command register and in blob_acc
    logic [2:0] end_ahead;     // commands ahead of the waiting row end

    assign ahead = cmd_count + {2'd0, cmd_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pending <= 1'b0;
            end_ahead   <= '0;
            row_done    <= 1'b0;
        end else begin
            if (eol_go) begin
                end_pending <= (ahead != {2'd0, cmd_done});
                end_ahead   <= ahead - {2'd0, cmd_done};
                row_done    <= (ahead == {2'd0, cmd_done});
            end else begin
                end_pending <= end_pending & ~(cmd_done & (end_ahead == 3'd1));
                end_ahead   <= end_ahead - {2'd0, end_pending & cmd_done};
                row_done    <= end_pending & cmd_done & (end_ahead == 3'd1);
            end
        end
    end

    // BUSY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= in0_valid | (|seen_prev) | (|seen_cur) | fresh_any | (|stored) | close_valid |
                    cr_busy | cmd_valid | end_pending | row_done;
        end
    end

endmodule
