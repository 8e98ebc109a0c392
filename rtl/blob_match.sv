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
    output logic [127:0] rec_data,
    output logic         busy
);

    // SEQUENCE
    // A close stays on its port until its feature word arrives, and is taken then. Its read is asked for at once
    // when no record is being formed, or while the record in work ends within two cycles and res_tx has room for
    // it. The word comes two cycles after the grant at the earliest, so it never arrives before that record has
    // left, and with res_ready high a record forms every six cycles.
    logic asked;        // a granted read whose word has not arrived
    logic forming;      // a feature word taken, its record not yet taken
    logic finishing;
    logic result_take;
    logic cx_ending;
    logic cy_ending;
    logic ratio_ending;
    logic [1:0] ap_pending;   // aperture read in flight, two cycles

    assign result_take = rec_valid & rec_ready;
    assign finishing = cx_ending & cy_ending & ratio_ending & (ap_pending == 2'b00) & rec_ready;

    assign feat_rd_valid = close_valid & ~asked & (~forming | finishing);
    assign feat_rd_label = close_label;
    assign close_ready = feat_data_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            asked <= 1'b0;
            forming <= 1'b0;
        end else begin
            asked <= (asked & ~feat_data_valid) | (feat_rd_valid & feat_rd_ready);
            forming <= (forming & ~result_take) | feat_data_valid;
        end
    end

    assign busy = asked | forming;

    // FEATURE AND CLOSE FIELDS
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

    logic        feature_clk;
    logic [7:0]  label;
    logic [15:0] last_row;
    logic [15:0] area;
    logic [17:0] area_triple;
    logic [15:0] overlap;
    logic [8:0]  ap1;
    logic [8:0]  ap2;
    logic        third_seen;
    logic        overflow_mark;

    clk_gate u_feature_gate (
        .clk(clk),
        .enable(feat_data_valid),
        .test_mode(test_mode),
        .gclk(feature_clk)
    );

    always_ff @(posedge feature_clk) begin
        label <= close_label;
        last_row <= close_row;
        area <= feat_area;
        area_triple <= {2'b00, feat_area} + {1'b0, feat_area, 1'b0};
        overlap <= feat_overlap;
        ap1 <= feat_ap1;
        ap2 <= feat_data[113:105];
        third_seen <= feat_data[114];
        overflow_mark <= feat_data[115] | close_mark;
    end

    // LABEL RELEASE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
        end else begin
            rel_valid <= feat_data_valid;
        end
    end

    assign rel_label = label;

    // APERTURE MEMORY
    // The read is issued from the feature word itself, to save a cycle of the lone-result latency. Packet
    // writes wait in that cycle only. Enable and address take blob_acc's own copy of the aperture field, whose
    // select is not loaded by the rest of the word.
    logic        ap_read;
    logic        ap_write;
    logic [63:0] ap_record;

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
    // late from blob_acc's read multiplexer. They divide by the area register and by its triple, which is
    // formed in the load cycle so that their steps need no carry-save row. The ratio takes its numerator with
    // the feature word too, so that its start cycle steps on registers, and it ends with the centroids.
    logic [15:0] cx;
    logic [19:0] cy;
    logic [15:0] cy_high;
    logic [15:0] ratio_quotient;
    logic        cx_done;
    logic        cy_done;
    logic        ratio_done;

    div_radix16 #(
        .QUOTIENT_BITS(16),
        .DIVISOR_BITS(16),
        .STEP_AT_START(1'b0)
    ) u_div_cx (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .load(feat_data_valid),
        .start(feat_data_valid),
        .numerator({feat_xsum, 4'b0000}),
        .divisor(area),
        .divisor_triple(area_triple),
        .quotient(cx),
        .quotient_high(),
        .done(cx_done),
        .ending(cx_ending)
    );

    div_radix16 #(
        .QUOTIENT_BITS(20),
        .DIVISOR_BITS(16),
        .STEP_AT_START(1'b0)
    ) u_div_cy (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .load(feat_data_valid),
        .start(feat_data_valid),
        .numerator({feat_ysum, 4'b0000}),
        .divisor(area),
        .divisor_triple(area_triple),
        .quotient(cy),
        .quotient_high(cy_high),
        .done(cy_done),
        .ending(cy_ending)
    );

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
        .load(ap_read),
        .start(ap_pending[1]),
        .numerator({8'd0, feat_overlap, 8'd0}),
        .divisor(exp_area),
        .divisor_triple(18'd0),
        .quotient(ratio_quotient),
        .quotient_high(),
        .done(ratio_done),
        .ending(ratio_ending)
    );

    // RESULT FIELDS
    // The ratio holds at 0xFFFF exactly when overlap div 256 reaches the expected area, which also
    // covers an expected area of 0.
    logic        has_aperture;
    logic        ratio_full;
    logic [15:0] ratio;

    assign has_aperture = (ap1 != 9'd0);
    assign ratio_full = ({8'd0, overlap[15:8]} >= exp_area);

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
    // Both offsets come from registers loaded every cycle. cx, the aperture record and ap1 are final a cycle
    // before the earliest record and hold until the next feature word, which arrives in the record's last cycle
    // at the earliest. cy's last digit comes only in the record's cycle, so its upper bits are subtracted a
    // cycle ahead and the digit's carry then picks the upper part.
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

    assign diff_x = {1'b0, cx} - {1'b0, exp_cx};
    assign base_y = {1'b0, cy_high, 4'b0000} - {1'b0, exp_cy};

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

    assign low_y = {1'b0, base_y_low} + {1'b0, cy[3:0]};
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
    // The next feature word arrives in the cycle that the record leaves, at the earliest. Its start drops the
    // centroid dividers' done flags for that cycle, while their quotients still hold this record's values.
    assign rec_valid = forming & (feat_data_valid | (cx_done & cy_done)) & ratio_done & (ap_pending == 2'b00);

    assign rec_data = {
        last_row, offset_y, offset_x, cx,
        8'd0, ratio, area, 4'd0, overflow_mark, third_seen, ap2, ap1
    };

endmodule
