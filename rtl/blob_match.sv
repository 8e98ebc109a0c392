// Closing-blob matcher: reads the blob's features and aperture record and forms its result.
module blob_match (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         close_valid,
    output logic         close_ready,
    input  logic [7:0]   close_label,
    input  logic [15:0]  close_row,
    input  logic         close_mark,
    output logic         rel_valid,
    output logic [7:0]   rel_label,
    output logic         feat_rd_valid,
    input  logic         feat_rd_ready,
    output logic [7:0]   feat_rd_label,
    output logic         feat_rd_behind,  // a record is in work, so the read gives way to ADDs and MERGEs
    input  logic         feat_data_valid,
    input  logic [127:0] feat_data,
    input  logic         feat_ap_read,    // the word's aperture field is not 0
    input  logic [8:0]   feat_ap_addr,    // the word's aperture field
    input  logic         ap_wr_valid,
    input  logic [8:0]   ap_wr_addr,
    input  logic [63:0]  ap_wr_data,
    output logic         ap_wr_ready,
    output logic         rec_valid,
    input  logic         rec_ready,
    input  logic         rec_empty,       // res_tx holds no record
    output logic [127:0] rec_data,
    output logic         busy
);

    // SEQUENCE
    // A close is taken into the close register whenever it is empty, and its read is asked for from the port or
    // from that register. Two records can be in work, one in each bank and each with its own cy divider, so a
    // read may be asked for two cycles after the last feature word. With a record already in work the read
    // waits until res_tx will have room for that record when it forms. The older record then always forms and
    // leaves exactly six cycles after its word, before the younger one's divisions reach its quotients, and with
    // res_ready high a record forms every four cycles.
    logic       asked;        // a granted read whose word has not arrived
    logic       close_held;   // the close register holds a close, taken until its word arrives
    logic [7:0] held_label;
    logic [15:0] held_row;
    logic       held_mark;
    logic [1:0] in_work;      // feature words taken, their records not yet taken
    logic       bank_next;    // bank of the next feature word
    logic       bank_old;     // bank of the oldest record in work
    logic       ask_ok;
    logic       grant;
    logic       result_take;
    logic       cy_done [2];

    assign close_ready = ~close_held;
    assign result_take = rec_valid & rec_ready;

    // rel_valid marks the cycle after a feature word, in which a read is never asked for.
    always_comb begin
        case (in_work)
            2'd0: ask_ok = 1'b1;
            2'd1: ask_ok = rec_ready & ~rel_valid;
            default: ask_ok = result_take & rec_empty & ~rel_valid;
        endcase
    end

    assign feat_rd_valid = ~asked & ask_ok & (close_held | close_valid);
    assign feat_rd_label = close_held ? held_label : close_label;
    assign feat_rd_behind = (in_work != 2'd0);
    assign grant = feat_rd_valid & feat_rd_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            asked <= 1'b0;
            close_held <= 1'b0;
            in_work <= 2'd0;
            bank_next <= 1'b0;
            bank_old <= 1'b0;
        end else begin
            asked <= (asked & ~feat_data_valid) | grant;
            close_held <= (close_held & ~feat_data_valid) | (close_valid & ~close_held);
            in_work <= in_work + {1'b0, feat_data_valid} - {1'b0, result_take};
            bank_next <= bank_next ^ feat_data_valid;
            bank_old <= bank_old ^ result_take;
        end
    end

    assign busy = close_held | (in_work != 2'd0);

    // CLOSE REGISTER
    logic close_clk;

    clk_gate u_close_gate (
        .clk(clk),
        .enable(close_ready),
        .test_mode(test_mode),
        .gclk(close_clk)
    );

    always_ff @(posedge close_clk) begin
        held_label <= close_label;
        held_row <= close_row;
        held_mark <= close_mark;
    end

    // LABEL RELEASE
    // The close register keeps the label through the cycle after the word, since it takes no close before then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
        end else begin
            rel_valid <= feat_data_valid;
        end
    end

    assign rel_label = held_label;

    // FEATURE FIELDS
    logic [15:0] feat_area;
    logic [27:0] feat_xsum;
    logic [15:0] feat_overlap;
    logic [31:0] feat_ysum;
    logic [8:0]  feat_ap1;

    assign feat_area = feat_data[15:0];
    assign feat_xsum = feat_data[43:16];
    assign feat_overlap = feat_data[59:44];
    assign feat_ysum = feat_data[95:64];
    assign feat_ap1 = feat_data[104:96];

    // cx keeps a divisor of its own, so that no bank select lies in front of its steps.
    logic        word_clk;
    logic [15:0] overlap;
    logic [15:0] cx_area;
    logic [17:0] cx_area_triple;

    clk_gate u_word_gate (
        .clk(clk),
        .enable(feat_data_valid),
        .test_mode(test_mode),
        .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        overlap <= feat_overlap;
        cx_area <= feat_area;
        cx_area_triple <= {2'b00, feat_area} + {1'b0, feat_area, 1'b0};
    end

    // RECORD BANKS
    logic [15:0] last_row [2];
    logic [15:0] area [2];
    logic [17:0] area_triple [2];
    logic [8:0]  ap1 [2];
    logic [8:0]  ap2 [2];
    logic        third_seen [2];
    logic        overflow_mark [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic        bank_clk;
        logic [15:0] row_q;
        logic [15:0] area_q;
        logic [17:0] triple_q;
        logic [8:0]  ap1_q;
        logic [8:0]  ap2_q;
        logic        third_q;
        logic        mark_q;

        clk_gate u_bank_gate (
            .clk(clk),
            .enable(feat_data_valid & (bank_next == 1'(b))),
            .test_mode(test_mode),
            .gclk(bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            row_q <= held_row;
            area_q <= feat_area;
            triple_q <= {2'b00, feat_area} + {1'b0, feat_area, 1'b0};
            ap1_q <= feat_ap1;
            ap2_q <= feat_data[113:105];
            third_q <= feat_data[114];
            mark_q <= feat_data[115] | held_mark;
        end

        assign last_row[b] = row_q;
        assign area[b] = area_q;
        assign area_triple[b] = triple_q;
        assign ap1[b] = ap1_q;
        assign ap2[b] = ap2_q;
        assign third_seen[b] = third_q;
        assign overflow_mark[b] = mark_q;
    end

    // APERTURE MEMORY
    // The read is issued from the feature word itself, to save a cycle of the lone-result latency. Packet
    // writes wait in that cycle only. Enable and address take blob_acc's own copy of the aperture field, whose
    // select is not loaded by the rest of the word.
    logic        ap_read;
    logic        ap_write;
    logic [63:0] ap_record;
    logic [1:0]  ap_pending;   // aperture read in flight, two cycles

    assign ap_read = feat_data_valid & feat_ap_read;
    assign ap_wr_ready = ~feat_data_valid;
    assign ap_write = ap_wr_valid & ~feat_data_valid;

    sram_1p_512x64 u_mem_aperture (
        .clk(clk),
        .en(ap_read | ap_write),
        .wr(~feat_data_valid),
        .addr(feat_data_valid ? feat_ap_addr : ap_wr_addr),
        .wr_data(ap_wr_data),
        .rd_data(ap_record)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ap_pending <= 2'b00;
        end else begin
            ap_pending <= {ap_pending[0], ap_read};
        end
    end

    // The record stays in the wrapper's read register until the next read, which only the next blob makes.
    logic [15:0] exp_area;
    logic [15:0] exp_cx;
    logic [19:0] exp_cy;

    assign exp_area = ap_record[15:0];
    assign exp_cx = ap_record[31:16];
    assign exp_cy = ap_record[51:32];

    // DIVIDERS
    // Both centroids load on the feature word and the ratio starts on the aperture record, so the divisions
    // overlap the aperture read. The centroids take no step in the load cycle, because the feature word comes
    // late from blob_acc's read multiplexer. They divide by the bank's area and by its triple, which is formed in
    // the load cycle so that their steps need no carry-save row. Each bank has its own cy divider, since cy's five
    // steps outlast the four cycles between words. cx holds its quotient in a register, so the next word can load
    // it in its last step. The ratio steps from the overlap register in its start cycle and ends with the centroids.
    logic [15:0] cx;
    logic [19:0] cy [2];
    logic [15:0] cy_high [2];
    logic [15:0] ratio_quotient;

    div_radix16 #(
        .QUOTIENT_BITS(16),
        .DIVISOR_BITS(16),
        .STEP_AT_START(1'b0),
        .HOLD_QUOTIENT(1'b1)
    ) u_div_cx (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .load(feat_data_valid),
        .start(feat_data_valid),
        .numerator({feat_xsum, 4'b0000}),
        .divisor(cx_area),
        .divisor_triple(cx_area_triple),
        .quotient(cx),
        .quotient_high(),
        .done(),
        .ending()
    );

    for (genvar b = 0; b < 2; b++) begin : g_cy
        logic cy_load;

        assign cy_load = feat_data_valid & (bank_next == 1'(b));

        div_radix16 #(
            .QUOTIENT_BITS(20),
            .DIVISOR_BITS(16),
            .STEP_AT_START(1'b0)
        ) u_div_cy (
            .clk(clk),
            .rst_n(rst_n),
            .test_mode(test_mode),
            .load(cy_load),
            .start(cy_load),
            .numerator({feat_ysum, 4'b0000}),
            .divisor(area[b]),
            .divisor_triple(area_triple[b]),
            .quotient(cy[b]),
            .quotient_high(cy_high[b]),
            .done(cy_done[b]),
            .ending()
        );
    end

    // The aperture read register gives the ratio's divisor only in its start cycle, so the divider forms the triple.
    div_radix16 #(
        .QUOTIENT_BITS(16),
        .DIVISOR_BITS(16),
        .STEP_AT_START(1'b1),
        .START_BITS(8)
    ) u_div_ratio (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .load(1'b0),
        .start(ap_pending[1]),
        .numerator({8'd0, overlap, 8'd0}),
        .divisor(exp_area),
        .divisor_triple(18'd0),
        .quotient(ratio_quotient),
        .quotient_high(),
        .done(),
        .ending()
    );

    // RECORD IN WORK
    // The oldest record is formed once its cy divider is done. Its cx and ratio end no later, because they start
    // in the same cycle or two cycles after the word and take one and two cycles fewer.
    assign rec_valid = (in_work != 2'd0) & (bank_old ? cy_done[1] : cy_done[0]);

    // RESULT FIELDS
    // The ratio holds at 0xFFFF exactly when overlap div 256 reaches the expected area, which also covers an
    // expected area of 0. The test is registered in the ratio's start cycle, since the next word replaces the
    // overlap register and the aperture record before the record leaves.
    logic        has_aperture;
    logic        ratio_full;
    logic [15:0] ratio;

    assign has_aperture = bank_old ? (ap1[1] != 9'd0) : (ap1[0] != 9'd0);

    always_ff @(posedge clk) begin
        if (ap_pending[1]) begin
            ratio_full <= ({8'd0, overlap[15:8]} >= exp_area);
        end
    end

    always_comb begin
        if (!has_aperture) begin
            ratio = 16'd0;
        end else if (ratio_full) begin
            ratio = 16'hFFFF;
        end else begin
            ratio = ratio_quotient;
        end
    end

    // OFFSETS
    // Both offsets come from registers loaded every cycle. cx, the aperture record and the bank are final a cycle
    // before the record forms, and the next word's aperture record arrives in the record's cycle at the earliest.
    // cy's last digit comes only in the record's cycle, so its upper bits are subtracted a cycle ahead and the
    // digit's carry then picks the upper part.
    logic [16:0] diff_x;
    logic [15:0] offset_x_next;
    logic [20:0] base_y;
    logic [3:0]  base_y_low;
    logic [16:0] base_y_high;
    logic [16:0] base_y_high_plus;
    logic [4:0]  low_y;
    logic [20:0] diff_y;
    logic [15:0] offset_x;
    logic [15:0] offset_y;
    logic [15:0] cy_high_old;
    logic [3:0]  cy_low_old;

    assign cy_high_old = bank_old ? cy_high[1] : cy_high[0];
    assign cy_low_old = bank_old ? cy[1][3:0] : cy[0][3:0];
    assign diff_x = {1'b0, cx} - {1'b0, exp_cx};
    assign base_y = {1'b0, cy_high_old, 4'b0000} - {1'b0, exp_cy};

    always_comb begin
        if (!has_aperture) begin
            offset_x_next = 16'd0;
        end else if (diff_x[16] != diff_x[15]) begin
            offset_x_next = diff_x[16] ? 16'h8000 : 16'h7FFF;
        end else begin
            offset_x_next = diff_x[15:0];
        end
    end

    always_ff @(posedge clk) begin
        offset_x <= offset_x_next;
        base_y_low <= base_y[3:0];
        base_y_high <= base_y[20:4];
        base_y_high_plus <= base_y[20:4] + 17'd1;
    end

    assign low_y = {1'b0, base_y_low} + {1'b0, cy_low_old};
    assign diff_y = {low_y[4] ? base_y_high_plus : base_y_high, low_y[3:0]};

    always_comb begin
        if (!has_aperture) begin
            offset_y = 16'd0;
        end else if (diff_y[20:15] != {6{diff_y[20]}}) begin
            offset_y = diff_y[20] ? 16'h8000 : 16'h7FFF;
        end else begin
            offset_y = diff_y[15:0];
        end
    end

    // RESULT RECORD
    assign rec_data = {
        bank_old ? last_row[1] : last_row[0], offset_y, offset_x, cx,
        8'd0, ratio, bank_old ? area[1] : area[0], 4'd0,
        bank_old ? overflow_mark[1] : overflow_mark[0], bank_old ? third_seen[1] : third_seen[0],
        bank_old ? ap2[1] : ap2[0], bank_old ? ap1[1] : ap1[0]
    };

endmodule
