// Stencil aperture comparison engine, one 4,096-pixel swath.
module ace #(
    parameter int PIX_DEPTH = 8,         // pixel FIFO words, a power of two
    parameter int GROUP_DEPTH = 59,      // group FIFO words behind its head
    parameter int QUEUE_DEPTH = 8,       // run queue records, 8 or 16
    parameter bit EXACT_ROOM = 1'b1,     // run_cut's room test counts the word's own records
    parameter bit PAIR_TAKE = 1'b1       // run_cut takes two groups of one group FIFO word in one cycle
) (
    // CORE CLOCK AND TEST
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // PIXEL INPUT
    input  logic        clk_pix,
    input  logic        rst_pix_n,
    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic        pix_sol,
    input  logic [63:0] pix_data,

    // PACKET INPUT
    input  logic        pkt_valid,
    input  logic        pkt_last,
    input  logic [63:0] pkt_data,
    output logic        pkt_ready,

    // RESULT OUTPUT
    output logic        res_valid,
    output logic        res_last,
    output logic [63:0] res_data,
    input  logic        res_ready,

    // STATUS
    output logic [15:0] sts_row,
    output logic        sts_busy,
    output logic [7:0]  sts_err,

    // SCAN
    input  logic [31:0] scan_in,
    output logic [31:0] scan_out
);

    // The flow stitches the chains onto these ports.
    assign scan_out = 32'd0;

    // RESETS
    // Each reset asserts asynchronously only in its own clock. In the other clock it passes two flops of
    // that clock's path synchronizer, so it asserts and releases there at a clock edge, from a register.
    logic rst_core_sync_n;   // core reset alone, clk_core
    logic rst_path_core_n;   // either reset, clk_core
    logic rst_path_pix_n;    // either reset, clk_pix

    rst_sync u_rst_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .rst_other_n(1'b1),
        .test_mode(test_mode),
        .rst_out_n(rst_core_sync_n)
    );

    rst_sync u_rst_path_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .rst_other_n(rst_pix_n),
        .test_mode(test_mode),
        .rst_out_n(rst_path_core_n)
    );

    rst_sync u_rst_path_pix (
        .clk(clk_pix),
        .rst_in_n(rst_pix_n),
        .rst_other_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_path_pix_n)
    );

    // REGISTER WRITES
    logic        reg_wr_valid;
    logic [7:0]  reg_wr_addr;
    logic [31:0] reg_wr_data;
    logic [7:0]  threshold;
    logic        reload;

    // EDGE LOADS AND BAND START
    logic        edge_wr_valid;
    logic [8:0]  edge_wr_index;
    logic [63:0] edge_wr_data;
    logic        edge_wr_ready;
    logic        band_valid;
    logic [9:0]  band_rows_m1;
    logic [9:0]  band_records;
    logic        band_ready;
    logic        band_active;

    // APERTURE LOADS
    logic        ap_wr_valid;
    logic [8:0]  ap_wr_addr;
    logic [63:0] ap_wr_data;
    logic        ap_wr_ready;

    // CROSSINGS FROM THE STEPPER, lane 0 in the low field
    logic [1:0]  xing_valid;
    logic [1:0]  xing_ready;
    logic [23:0] xing_x;
    logic [1:0]  xing_closing;
    logic [17:0] xing_ap;
    logic [1:0]  xing_parity;
    logic [25:0] lane_bound;   // per lane, 4096 when the lane has nothing more for the fill's row

    // RETIRED CROSSINGS, field 0 first in order
    logic [1:0]  ret_valid;
    logic        ret_ready;
    logic [23:0] ret_x;
    logic [1:0]  ret_closing;
    logic [17:0] ret_ap;
    logic [12:0] sort_head;
    logic        fill_parity;
    logic        fill_row_done;

    // EXPECTED MAP
    logic        map_valid;
    logic        map_two;
    logic        map_four;
    logic        map_ready;
    logic        map_pop_two;
    logic        map_pop_four;
    logic        map_next_flat;
    logic [71:0] map_data;     // aperture number of pixel i in [9i+8:9i]

    // PIXEL FIFO
    logic        fifo_push;
    logic [66:0] fifo_push_data;   // lost, sof, sol, data
    logic        fifo_full;
    logic        fifo_valid;
    logic        fifo_pop;
    logic [66:0] fifo_pop_data;
    logic        fifo_busy;

    // GROUP FIFO
    logic        group_valid;
    logic        group_pair;
    logic        group_pop;
    logic        group_pop_two;
    logic        group_pop_four;
    logic        group_four;
    logic [10:0] group_word;     // lost, sof, row start, lit[7:0]
    logic        group_second_lit;
    logic        group_busy;

    // RUNS
    logic        run_valid;
    logic        run_ready;
    logic        run_eol;
    logic        run_open;
    logic        run_frame_start;
    logic [15:0] run_y;
    logic [11:0] run_start;
    logic [11:0] run_end;
    logic [23:0] run_xsum;
    logic [27:0] run_ysum;
    logic [12:0] run_overlap;
    logic [8:0]  run_ap1;
    logic [8:0]  run_ap2;
    logic        run_third;
    logic        scan_valid;
    logic [11:0] scan_x;
    logic        row_done;
    logic        reload_clear;

    // FEATURE COMMANDS
    logic        cmd_valid;
    logic        cmd_ready;
    logic [1:0]  cmd_op;
    logic [7:0]  cmd_label;
    logic [7:0]  cmd_other;
    logic [12:0] cmd_area;
    logic [23:0] cmd_xsum;
    logic [27:0] cmd_ysum;
    logic [12:0] cmd_overlap;
    logic [8:0]  cmd_ap1;
    logic [8:0]  cmd_ap2;
    logic        cmd_third;
    logic        cmd_mark;
    logic [2:0]  cmd_count;
    logic        cmd_done;

    // CLOSING BLOBS
    logic        close_valid;
    logic        close_ready;
    logic [7:0]  close_label;
    logic [15:0] close_row;
    logic        close_mark;
    logic        rel_valid;
    logic [7:0]  rel_label;
    logic        feat_rd_valid;
    logic        feat_rd_ready;
    logic [7:0]  feat_rd_label;
    logic        feat_rd_behind;
    logic        feat_data_valid;
    logic [127:0] feat_data;
    logic        feat_ap_read;
    logic [8:0]  feat_ap_addr;

    // RESULT RECORDS
    logic        rec_valid;
    logic        rec_ready;
    logic        rec_empty;
    logic [127:0] rec_data;   // beat 1 in the high half

    // ERRORS AND BUSY
    logic        err_fifo_overflow;
    logic        err_row_length;
    logic        err_sorter_overflow;
    logic        err_late_crossing;
    logic        err_late_band;
    logic        err_malformed;
    logic        err_label_overflow;
    logic [8:0]  busy;

    // PACKET FRONT END
    pkt_rx u_pkt_rx (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .rst_core_n(rst_core_sync_n),
        .test_mode(test_mode),
        .pkt_valid(pkt_valid),
        .pkt_last(pkt_last),
        .pkt_data(pkt_data),
        .pkt_ready(pkt_ready),
        .reg_wr_valid(reg_wr_valid),
        .reg_wr_addr(reg_wr_addr),
        .reg_wr_data(reg_wr_data),
        .edge_wr_valid(edge_wr_valid),
        .edge_wr_index(edge_wr_index),
        .edge_wr_data(edge_wr_data),
        .edge_wr_ready(edge_wr_ready),
        .band_valid(band_valid),
        .band_rows_m1(band_rows_m1),
        .band_records(band_records),
        .band_ready(band_ready),
        .ap_wr_valid(ap_wr_valid),
        .ap_wr_addr(ap_wr_addr),
        .ap_wr_data(ap_wr_data),
        .ap_wr_ready(ap_wr_ready),
        .err_malformed(err_malformed)
    );

    // REGISTERS AND STATUS
    regs u_regs (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .rst_path_n(rst_path_core_n),
        .test_mode(test_mode),
        .reg_wr_valid(reg_wr_valid),
        .reg_wr_addr(reg_wr_addr),
        .reg_wr_data(reg_wr_data),
        .threshold(threshold),
        .err_set({err_label_overflow, err_malformed, err_late_band, err_late_crossing,
                  err_sorter_overflow, err_row_length, err_fifo_overflow}),
        .reload_set(err_late_band),
        .reload_clear(reload_clear),
        .reload(reload),
        .row_done(row_done),
        .busy(busy),
        .sts_row(sts_row),
        .sts_busy(sts_busy),
        .sts_err(sts_err)
    );

    // GEOMETRY PATH
    edge_step u_edge_step (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .edge_wr_valid(edge_wr_valid),
        .edge_wr_index(edge_wr_index),
        .edge_wr_data(edge_wr_data),
        .edge_wr_ready(edge_wr_ready),
        .band_valid(band_valid),
        .band_rows_m1(band_rows_m1),
        .band_records(band_records),
        .band_ready(band_ready),
        .band_active(band_active),
        .xing_valid(xing_valid),
        .xing_ready(xing_ready),
        .xing_x(xing_x),
        .xing_closing(xing_closing),
        .xing_ap(xing_ap),
        .xing_parity(xing_parity),
        .lane_bound(lane_bound),
        .fill_parity(fill_parity),
        .fill_row_done(fill_row_done),
        .busy(busy[0])
    );

    xsort u_xsort (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .xing_valid(xing_valid),
        .xing_ready(xing_ready),
        .xing_x(xing_x),
        .xing_closing(xing_closing),
        .xing_ap(xing_ap),
        .xing_parity(xing_parity),
        .lane_bound(lane_bound),
        .fill_parity(fill_parity),
        .ret_valid(ret_valid),
        .ret_ready(ret_ready),
        .ret_x(ret_x),
        .ret_closing(ret_closing),
        .ret_ap(ret_ap),
        .sort_head(sort_head),
        .err_sorter_overflow(err_sorter_overflow),
        .busy(busy[1])
    );

    span_fill u_span_fill (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .band_active(band_active),
        .ret_valid(ret_valid),
        .ret_ready(ret_ready),
        .ret_x(ret_x),
        .ret_closing(ret_closing),
        .ret_ap(ret_ap),
        .sort_head(sort_head),
        .lane_bound(lane_bound),
        .fill_parity(fill_parity),
        .fill_row_done(fill_row_done),
        .map_valid(map_valid),
        .map_two(map_two),
        .map_four(map_four),
        .map_next_flat(map_next_flat),
        .map_ready(map_ready),
        .map_pop_two(map_pop_two),
        .map_pop_four(map_pop_four),
        .map_data(map_data),
        .err_late_crossing(err_late_crossing),
        .busy(busy[2])
    );

    // PIXEL PATH
    pix_rx u_pix_rx (
        .clk(clk_pix),
        .rst_n(rst_path_pix_n),
        .pix_valid(pix_valid),
        .pix_sof(pix_sof),
        .pix_sol(pix_sol),
        .pix_data(pix_data),
        .fifo_push(fifo_push),
        .fifo_push_data(fifo_push_data),
        .fifo_full(fifo_full)
    );

    pix_fifo #(
        .DEPTH(PIX_DEPTH)
    ) u_pix_fifo (
        .wr_clk(clk_pix),
        .wr_rst_n(rst_path_pix_n),
        .push(fifo_push),
        .push_data(fifo_push_data),
        .full(fifo_full),
        .rd_clk(clk_core),
        .rd_rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .valid(fifo_valid),
        .pop(fifo_pop),
        .pop_data(fifo_pop_data),
        .busy(fifo_busy)
    );

    group_fifo #(
        .GROUP_DEPTH(GROUP_DEPTH)
    ) u_group_fifo (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .threshold(threshold),
        .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop),
        .fifo_data(fifo_pop_data),
        .head_valid(group_valid),
        .head_pair(group_pair),
        .head_pop(group_pop),
        .head_pop_two(group_pop_two),
        .head_pop_four(group_pop_four),
        .head_word(group_word),
        .head_second_lit(group_second_lit),
        .head_four(group_four),
        .busy(group_busy)
    );

    assign busy[3] = fifo_busy | group_busy;

    run_cut #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .EXACT_ROOM(EXACT_ROOM),
        .PAIR_TAKE(PAIR_TAKE)
    ) u_run_cut (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .reload(reload),
        .band_active(band_active),
        .group_valid(group_valid),
        .group_pair(group_pair),
        .group_second_lit(group_second_lit),
        .group_four(group_four),
        .group_pop(group_pop),
        .group_pop_two(group_pop_two),
        .group_pop_four(group_pop_four),
        .group_word(group_word),
        .map_valid(map_valid),
        .map_two(map_two),
        .map_four(map_four),
        .map_next_flat(map_next_flat),
        .map_ready(map_ready),
        .map_pop_two(map_pop_two),
        .map_pop_four(map_pop_four),
        .map_data(map_data),
        .run_valid(run_valid),
        .run_ready(run_ready),
        .run_eol(run_eol),
        .run_open(run_open),
        .run_frame_start(run_frame_start),
        .run_y(run_y),
        .run_start(run_start),
        .run_end(run_end),
        .run_xsum(run_xsum),
        .run_ysum(run_ysum),
        .run_overlap(run_overlap),
        .run_ap1(run_ap1),
        .run_ap2(run_ap2),
        .run_third(run_third),
        .scan_valid(scan_valid),
        .scan_x(scan_x),
        .reload_clear(reload_clear),
        .err_fifo_overflow(err_fifo_overflow),
        .err_row_length(err_row_length),
        .err_late_band(err_late_band),
        .busy(busy[4])
    );

    run_label u_run_label (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .run_valid(run_valid),
        .run_ready(run_ready),
        .run_eol(run_eol),
        .run_open(run_open),
        .run_frame_start(run_frame_start),
        .run_y(run_y),
        .run_start(run_start),
        .run_end(run_end),
        .run_xsum(run_xsum),
        .run_ysum(run_ysum),
        .run_overlap(run_overlap),
        .run_ap1(run_ap1),
        .run_ap2(run_ap2),
        .run_third(run_third),
        .scan_valid(scan_valid),
        .scan_x(scan_x),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_op(cmd_op),
        .cmd_label(cmd_label),
        .cmd_other(cmd_other),
        .cmd_area(cmd_area),
        .cmd_xsum(cmd_xsum),
        .cmd_ysum(cmd_ysum),
        .cmd_overlap(cmd_overlap),
        .cmd_ap1(cmd_ap1),
        .cmd_ap2(cmd_ap2),
        .cmd_third(cmd_third),
        .cmd_mark(cmd_mark),
        .cmd_count(cmd_count),
        .cmd_done(cmd_done),
        .close_valid(close_valid),
        .close_ready(close_ready),
        .close_label(close_label),
        .close_row(close_row),
        .close_mark(close_mark),
        .rel_valid(rel_valid),
        .rel_label(rel_label),
        .row_done(row_done),
        .err_label_overflow(err_label_overflow),
        .busy(busy[5])
    );

    blob_acc u_blob_acc (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_op(cmd_op),
        .cmd_label(cmd_label),
        .cmd_other(cmd_other),
        .cmd_area(cmd_area),
        .cmd_xsum(cmd_xsum),
        .cmd_ysum(cmd_ysum),
        .cmd_overlap(cmd_overlap),
        .cmd_ap1(cmd_ap1),
        .cmd_ap2(cmd_ap2),
        .cmd_third(cmd_third),
        .cmd_mark(cmd_mark),
        .feat_rd_valid(feat_rd_valid),
        .feat_rd_ready(feat_rd_ready),
        .feat_rd_label(feat_rd_label),
        .feat_rd_behind(feat_rd_behind),
        .feat_data_valid(feat_data_valid),
        .feat_data(feat_data),
        .feat_ap_read(feat_ap_read),
        .feat_ap_addr(feat_ap_addr),
        .cmd_count(cmd_count),
        .cmd_done(cmd_done),
        .busy(busy[6])
    );

    // RESULT PATH
    blob_match u_blob_match (
        .clk(clk_core),
        .rst_n(rst_path_core_n),
        .test_mode(test_mode),
        .close_valid(close_valid),
        .close_ready(close_ready),
        .close_label(close_label),
        .close_row(close_row),
        .close_mark(close_mark),
        .rel_valid(rel_valid),
        .rel_label(rel_label),
        .feat_rd_valid(feat_rd_valid),
        .feat_rd_ready(feat_rd_ready),
        .feat_rd_label(feat_rd_label),
        .feat_rd_behind(feat_rd_behind),
        .feat_data_valid(feat_data_valid),
        .feat_data(feat_data),
        .feat_ap_read(feat_ap_read),
        .feat_ap_addr(feat_ap_addr),
        .ap_wr_valid(ap_wr_valid),
        .ap_wr_addr(ap_wr_addr),
        .ap_wr_data(ap_wr_data),
        .ap_wr_ready(ap_wr_ready),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_empty(rec_empty),
        .rec_data(rec_data),
        .busy(busy[7])
    );

    res_tx u_res_tx (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .test_mode(test_mode),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_empty(rec_empty),
        .rec_data(rec_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_data(res_data),
        .res_ready(res_ready),
        .busy(busy[8])
    );

endmodule
