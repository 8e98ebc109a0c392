// Two-lane edge stepper over the banked edge record memory.
module edge_step (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        edge_wr_valid,
    input  logic [8:0]  edge_wr_index,
    input  logic [63:0] edge_wr_data,
    output logic        edge_wr_ready,
    input  logic        band_valid,
    input  logic [9:0]  band_rows_m1,
    input  logic [9:0]  band_records,
    output logic        band_ready,
    output logic        band_active,
    output logic [1:0]  xing_valid,
    input  logic [1:0]  xing_ready,
    output logic [23:0] xing_x,
    output logic [1:0]  xing_closing,
    output logic [17:0] xing_ap,
    output logic [1:0]  xing_parity,
    output logic [25:0] lane_bound,
    input  logic        fill_parity,
    input  logic        fill_row_done,
    output logic        busy
);

    // Reads in flight, in the stage register and in the crossing queue never exceed the queue depth,
    // so a lane never has to stop a read that the SRAM has already started.
    localparam int QUEUE_DEPTH = 4;

    // BAND STATE
    // The active band is the one the fill draws. The fill's band row is counted here from fill_row_done.
    logic       cur_half;
    logic [9:0] cur_rows_m1;
    logic [9:0] fill_row;
    logic       pend_valid;
    logic [9:0] pend_rows_m1;
    logic [9:0] pend_records;
    logic       band_take;
    logic       band_start_idle;
    logic       band_last_row;
    logic       band_end;
    logic       band_switch;

    assign band_ready = ~pend_valid;
    assign band_take = band_valid & ~pend_valid;
    assign band_start_idle = band_take & ~band_active;
    assign band_last_row = fill_row == cur_rows_m1;
    assign band_end = band_active & fill_row_done & band_last_row;
    assign band_switch = band_end & (pend_valid | band_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_active <= 1'b0;
            cur_half <= 1'b0;
            cur_rows_m1 <= '0;
            fill_row <= '0;
            pend_valid <= 1'b0;
            pend_rows_m1 <= '0;
            pend_records <= '0;
        end else begin
            if (band_start_idle) begin
                band_active <= 1'b1;
                cur_half <= ~cur_half;
                cur_rows_m1 <= band_rows_m1;
                fill_row <= '0;
            end else if (band_switch) begin
                cur_half <= ~cur_half;
                cur_rows_m1 <= pend_valid ? pend_rows_m1 : band_rows_m1;
                fill_row <= '0;
                pend_valid <= 1'b0;
            end else if (band_end) begin
                band_active <= 1'b0;
            end else if (band_active && fill_row_done) begin
                fill_row <= fill_row + 10'd1;
            end

            if (band_take && band_active && !band_end) begin
                pend_valid <= 1'b1;
                pend_rows_m1 <= band_rows_m1;
                pend_records <= band_records;
            end
        end
    end

    // NEXT ROW FOR A LANE
    // A lane on the fill's row may start the row after it, in this band or in the pending one. Starts
    // wait while fill_row_done is high, because fill_row and the band state only follow on the next edge.
    logic       next_exists;
    logic [9:0] next_y;
    logic       next_half;
    logic       restart;       // a new band begins and lanes that are not on its first row join it
    logic       restart_half;
    logic [9:0] restart_records;

    assign next_exists = band_active & ~fill_row_done & (~band_last_row | pend_valid);
    assign next_y = band_last_row ? 10'd0 : fill_row + 10'd1;
    assign next_half = band_last_row ? ~cur_half : cur_half;

    assign restart = band_start_idle | band_switch;
    assign restart_half = ~cur_half;
    assign restart_records = (band_switch && pend_valid) ? pend_records : band_records;

    // LOADS
    logic [1:0] write_back;    // lane l writes back on port B this cycle
    logic [1:0] load;
    logic       load_blocked;

    assign load_blocked = edge_wr_index[0] ? write_back[1] : write_back[0];
    assign edge_wr_ready = ~pend_valid & ~load_blocked;
    assign load[0] = edge_wr_valid & edge_wr_ready & ~edge_wr_index[0];
    assign load[1] = edge_wr_valid & edge_wr_ready & edge_wr_index[0];

    // LANES
    logic [1:0]  read_en;
    logic [8:0]  read_addr [2];
    logic [31:0] read_lo [2];
    logic [31:0] read_hi [2];
    logic [8:0]  stage_wr_addr [2];
    logic [31:0] stage_data [2];
    logic [1:0]  lane_busy;

    for (genvar l = 0; l < 2; l++) begin : g_lane
        logic       lane_run;          // the lane holds work for its row
        logic       lane_parity;
        logic [9:0] lane_y;
        logic       lane_half;
        logic [8:0] lane_count;
        logic [8:0] read_index;
        logic [11:0] last_x;
        logic       live_seen;         // the pass met a record that is still live on the next row
        logic [8:0] live_first;
        logic [8:0] live_end;

        logic       read_valid1;
        logic       read_valid2;
        logic [7:0] read_addr1;
        logic [7:0] read_addr2;
        logic       issue;
        logic       start;
        logic       join_restart;
        logic [2:0] in_flight;

        logic [31:0] record_lo;
        logic [31:0] record_hi;
        logic [19:0] record_x;
        logic [13:0] record_slope;
        logic [9:0]  record_first;
        logic [9:0]  record_last;
        logic        record_active;
        logic        record_live;
        logic [21:0] stepped;
        logic [19:0] stepped_x;

        logic        stage_write;
        logic [7:0]  stage_addr;
        logic [31:0] stage_lo;

        logic [21:0] queue_entry [QUEUE_DEPTH];   // closing, aperture, pixel x
        logic [QUEUE_DEPTH-1:0] queue_valid;
        logic        push;
        logic        pop;
        logic [21:0] push_entry;

        // row starts
        assign start = ~lane_run & (lane_parity == fill_parity) & next_exists;
        assign join_restart = restart & (lane_parity != fill_parity);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_run <= 1'b0;
                lane_parity <= 1'b1;
                lane_y <= '0;
                lane_half <= 1'b0;
                lane_count <= '0;
                read_index <= '0;
                last_x <= '0;
                live_seen <= 1'b0;
                live_first <= '0;
                live_end <= '0;
            end else begin
                if (join_restart) begin
                    lane_run <= 1'b1;
                    lane_parity <= fill_parity;
                    lane_y <= '0;
                    lane_half <= restart_half;
                    lane_count <= (l == 0) ? 9'((restart_records + 10'd1) >> 1) : 9'(restart_records >> 1);
                    read_index <= '0;
                    last_x <= '0;
                    live_seen <= 1'b0;
                    live_first <= '0;
                    live_end <= '0;
                end else if (start) begin
                    lane_run <= 1'b1;
                    lane_parity <= ~lane_parity;
                    lane_y <= next_y;
                    lane_half <= next_half;
                    if (band_last_row) begin
                        // The row after the band's last is the first of the pending band (next_exists).
                        lane_count <= (l == 0) ? 9'((pend_records + 10'd1) >> 1) : 9'(pend_records >> 1);
                        read_index <= '0;
                    end else begin
                        lane_count <= live_end;
                        read_index <= live_first;
                    end
                    last_x <= '0;
                    live_seen <= 1'b0;
                    live_first <= '0;
                    live_end <= '0;
                end else begin
                    if (issue) begin
                        read_index <= read_index + 9'd1;
                    end
                    if (pop) begin
                        last_x <= queue_entry[0][11:0];
                    end
                    // A record past its last row stays inactive for the rest of the band, so the next
                    // pass in this band reads only the span of records that are still live. An empty row
                    // after a dense one then ends at once instead of holding its bound at 0 for a full pass.
                    if (read_valid2 && record_live) begin
                        live_seen <= 1'b1;
                        live_end <= {1'b0, read_addr2} + 9'd1;
                        if (!live_seen) begin
                            live_first <= {1'b0, read_addr2};
                        end
                    end
                    // The row is done once every record was read, stepped and written back and every
                    // crossing was taken, so the next pass never meets an old write-back.
                    if (lane_run && read_index == lane_count && !read_valid1 && !read_valid2
                        && !stage_write && queue_valid == '0) begin
                        lane_run <= 1'b0;
                    end
                end
            end
        end

        // read issue
        assign in_flight = 3'(read_valid1) + 3'(read_valid2) + 3'(queue_valid[0]) + 3'(queue_valid[1])
                         + 3'(queue_valid[2]) + 3'(queue_valid[3]);
        assign issue = lane_run & (read_index != lane_count) & (in_flight < 3'(QUEUE_DEPTH));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_valid1 <= 1'b0;
                read_valid2 <= 1'b0;
            end else begin
                read_valid1 <= issue;
                read_valid2 <= read_valid1;
            end
        end

        always_ff @(posedge clk) begin
            read_addr1 <= read_index[7:0];
            read_addr2 <= read_addr1;
        end

        // step
        assign record_x = record_lo[19:0];
        assign record_slope = {record_hi[1:0], record_lo[31:20]};
        assign record_first = record_hi[11:2];
        assign record_last = record_hi[21:12];
        assign record_active = (record_first <= lane_y) & (lane_y <= record_last);
        assign record_live = record_last > lane_y;
        assign stepped = {2'b00, record_x} + {{8{record_slope[13]}}, record_slope};
        assign stepped_x = stepped[21] ? 20'd0 : (stepped[20] ? 20'hFFFFF : stepped[19:0]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_write <= 1'b0;
            end else begin
                stage_write <= read_valid2 & record_active;
            end
        end

        always_ff @(posedge clk) begin
            stage_addr <= read_addr2;
            stage_lo <= {record_lo[31:20], stepped_x};
        end

        assign write_back[l] = stage_write;

        // crossing queue, head in entry 0
        assign push = read_valid2 & record_active;
        assign pop = queue_valid[0] & xing_ready[l];
        assign push_entry = {record_hi[22], record_hi[31:23], record_x[19:8]};

        for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
            logic stay;
            logic shift_in;
            logic fill_here;

            if (k + 1 < QUEUE_DEPTH) begin : g_inner
                assign stay = pop ? queue_valid[k+1] : queue_valid[k];
                assign shift_in = pop & queue_valid[k+1];
            end else begin : g_last
                assign stay = ~pop & queue_valid[k];
                assign shift_in = 1'b0;
            end

            if (k == 0) begin : g_head
                assign fill_here = push & ~stay;
            end else begin : g_tail
                assign fill_here = push & ~stay & (pop ? queue_valid[k] : queue_valid[k-1]);
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_valid[k] <= 1'b0;
                end else begin
                    queue_valid[k] <= stay | fill_here;
                end
            end

            always_ff @(posedge clk) begin
                if (shift_in) begin
                    queue_entry[k] <= queue_entry[(k+1)%QUEUE_DEPTH];
                end else if (fill_here) begin
                    queue_entry[k] <= push_entry;
                end
            end
        end

        assign xing_valid[l] = queue_valid[0];
        assign xing_x[12*l +: 12] = queue_entry[0][11:0];
        assign xing_ap[9*l +: 9] = queue_entry[0][20:12];
        assign xing_closing[l] = queue_entry[0][21];
        assign xing_parity[l] = lane_parity;

        // The bound follows fill_parity without a register, so it is right in the cycle the fill
        // changes rows.
        assign lane_bound[13*l +: 13] = (lane_run && lane_parity == fill_parity) ? {1'b0, last_x} : 13'd4096;

        assign read_en[l] = issue;
        assign read_addr[l] = {lane_half, read_index[7:0]};
        assign record_lo = read_lo[l];
        assign record_hi = read_hi[l];
        assign stage_wr_addr[l] = {lane_half, stage_addr};
        assign stage_data[l] = stage_lo;
        assign lane_busy[l] = lane_run;
    end

    // MEMORIES
    // Port B of the low word takes the write-back and otherwise the load. Only x changes in a step, so
    // the high word is written by loads alone.
    logic [8:0]  load_addr;

    assign load_addr = {~cur_half, edge_wr_index[8:1]};

    sram_2p_512x32 u_mem_bank0_lo (
        .clk(clk),
        .rd_en(read_en[0]),
        .rd_addr(read_addr[0]),
        .rd_data(read_lo[0]),
        .wr_en(write_back[0] | load[0]),
        .wr_addr(write_back[0] ? stage_wr_addr[0] : load_addr),
        .wr_data(write_back[0] ? stage_data[0] : edge_wr_data[31:0])
    );

    sram_2p_512x32 u_mem_bank0_hi (
        .clk(clk),
        .rd_en(read_en[0]),
        .rd_addr(read_addr[0]),
        .rd_data(read_hi[0]),
        .wr_en(load[0]),
        .wr_addr(load_addr),
        .wr_data(edge_wr_data[63:32])
    );

    sram_2p_512x32 u_mem_bank1_lo (
        .clk(clk),
        .rd_en(read_en[1]),
        .rd_addr(read_addr[1]),
        .rd_data(read_lo[1]),
        .wr_en(write_back[1] | load[1]),
        .wr_addr(write_back[1] ? stage_wr_addr[1] : load_addr),
        .wr_data(write_back[1] ? stage_data[1] : edge_wr_data[31:0])
    );

    sram_2p_512x32 u_mem_bank1_hi (
        .clk(clk),
        .rd_en(read_en[1]),
        .rd_addr(read_addr[1]),
        .rd_data(read_hi[1]),
        .wr_en(load[1]),
        .wr_addr(load_addr),
        .wr_data(edge_wr_data[63:32])
    );

    assign busy = band_active | pend_valid | (|lane_busy);

endmodule
