// Span fill: winding count over the retired crossings into the expected aperture map.
module span_fill (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        band_active,
    input  logic [1:0]  ret_valid,
    output logic        ret_ready,
    input  logic [23:0] ret_x,
    input  logic [1:0]  ret_closing,
    input  logic [17:0] ret_ap,
    input  logic [12:0] sort_head,
    input  logic [25:0] lane_bound,
    output logic        fill_parity,
    output logic        fill_row_done,
    output logic        map_valid,
    output logic        map_two,          // two or more words held
    output logic        map_four,         // four or more words held
    input  logic        map_ready,
    input  logic        map_pop_two,      // with map_ready, two words taken
    input  logic        map_pop_four,     // with map_ready, four words taken
    output logic        map_next_flat,    // the second word's group holds no crossing
    output logic [71:0] map_data,
    output logic        err_late_crossing,
    output logic        busy
);

    localparam int QUEUE_DEPTH = 8;
    localparam int MAP_DEPTH = 16;

    typedef struct packed {
        logic       closing;
        logic [8:0] ap;
        logic [11:0] x;
    } crossing_t;

    // RETIRE QUEUE
    // A shift queue keeps its first five entries in fixed flops, which the fill reads every cycle.
    crossing_t [QUEUE_DEPTH-1:0] queue;
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic [2:0]             pop_count;
    logic [1:0]             take;
    crossing_t              incoming [2];

    assign ret_ready = ~queue_valid[QUEUE_DEPTH-2];
    assign take = ret_valid & {2{ret_ready}};
    assign incoming[0] = '{closing: ret_closing[0], ap: ret_ap[8:0], x: ret_x[11:0]};
    assign incoming[1] = '{closing: ret_closing[1], ap: ret_ap[17:9], x: ret_x[23:12]};

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
        crossing_t kept;
        logic      kept_valid;
        logic      kept_prev_valid;   // entry k-1 of the shifted queue is occupied
        logic      kept_prev2_valid;
        crossing_t next_entry;
        logic      next_valid;

        always_comb begin
            kept = queue[k];
            kept_valid = 1'b0;
            kept_prev_valid = 1'b1;
            kept_prev2_valid = 1'b1;
            for (int p = 0; p <= 4; p++) begin
                if (pop_count == 3'(p)) begin
                    if (k + p < QUEUE_DEPTH) begin
                        kept = queue[(k+p)%QUEUE_DEPTH];
                        kept_valid = queue_valid[(k+p)%QUEUE_DEPTH];
                    end
                    if (k >= 1) begin
                        kept_prev_valid = (k - 1 + p < QUEUE_DEPTH) ? queue_valid[(k-1+p)%QUEUE_DEPTH] : 1'b0;
                    end
                    if (k >= 2) begin
                        kept_prev2_valid = (k - 2 + p < QUEUE_DEPTH) ? queue_valid[(k-2+p)%QUEUE_DEPTH] : 1'b0;
                    end
                end
            end

            next_entry = kept;
            next_valid = kept_valid;
            if (!kept_valid && kept_prev_valid) begin
                next_entry = incoming[0];
                next_valid = take[0];
            end else if (!kept_valid && k >= 1 && kept_prev2_valid) begin
                next_entry = incoming[1];
                next_valid = take[1];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_valid[k] <= 1'b0;
            end else begin
                queue_valid[k] <= next_valid;
            end
        end

        always_ff @(posedge clk) begin
            queue[k] <= next_entry;
        end
    end

    // FILL STATE
    logic        row_run;
    logic [8:0]  group;
    logic [3:0]  count;
    logic [8:0]  aperture;
    logic [7:0][8:0] partial_ap;   // pixels of the group from crossings applied in earlier cycles
    logic [7:0]  partial_zero;
    logic        touched;                  // a crossing of group g was applied in an earlier cycle

    // WINDOW OF TWO GROUPS
    // Offsets count from the group's first pixel. A crossing behind the fill is taken at offset 0, and
    // offsets never fall along the queue, so the crossings apply in queue order.
    logic [9:0]  group_next;         // g + 1 and g + 2, kept in registers beside the group
    logic [9:0]  group_after;
    logic [4:0]  in_window;          // prefix of queue entries within groups g and g+1
    logic [4:0]  in_group;           // prefix within group g
    logic [3:0]  late;
    logic [3:0]  offset [4];
    logic [15:0] reach_le [4];       // bit i: the running maximum of offsets 0 to k is at most i


    for (genvar k = 0; k < 5; k++) begin : g_window
        logic [9:0] entry_group;
        logic       window_here;
        logic       group_here;

        assign entry_group = {1'b0, queue[k].x[11:3]};
        assign window_here = queue_valid[k] & (entry_group <= group_next);
        assign group_here = queue_valid[k] & (entry_group <= {1'b0, group});

        if (k == 0) begin : g_first
            assign in_window[k] = window_here;
            assign in_group[k] = group_here;
        end else begin : g_rest
            assign in_window[k] = window_here & in_window[k-1];
            assign in_group[k] = group_here & in_group[k-1];
        end

        if (k < 4) begin : g_offset
            assign late[k] = entry_group < {1'b0, group};
            assign offset[k] = late[k] ? 4'd0 : {queue[k].x[11:3] != group, queue[k].x[2:0]};
            // Each pixel compares every offset up to k with its own index. A running maximum of the offsets put a
            // chain of compares on the map word's path.
            logic [15:0] offset_le;
            for (genvar i = 0; i < 16; i++) begin : g_le
                assign offset_le[i] = offset[k] <= 4'(i);
            end
            if (k == 0) begin : g_reach0
                assign reach_le[k] = offset_le;
            end else begin : g_reach
                assign reach_le[k] = offset_le & reach_le[k-1];
            end
        end
    end

    // WINDING CHAIN
    // State after each of the first four queue entries, applied in order. The tests for a count of 0 or 1 come from
    // the prefix sums of the steps rather than the serial count, which was on the map word's path. A count held at 0
    // ends at most v when the start plus the sum is at most v and the sum since every later step is at most v as
    // well. The hold at 15 can't matter there, since four steps from 12 or more never reach 1.
    logic [3:0] chain_count [5];
    logic [8:0] chain_ap [5];
    logic [3:0] leaves_zero;
    logic [3:0] low_before;           // count before entry k is at most 1
    logic signed [3:0] walk [5];      // sum of the steps of entries 0 to k-1

    always_comb begin
        walk[0] = 4'sd0;
        for (int k = 0; k < 4; k++) begin
            walk[k+1] = queue[k].closing ? walk[k] - 4'sd1 : walk[k] + 4'sd1;
        end

        for (int k = 0; k < 4; k++) begin
            leaves_zero[k] = $signed({2'b00, count}) + 6'(walk[k+1]) <= 6'sd0;
            low_before[k] = $signed({2'b00, count}) + 6'(walk[k]) <= 6'sd1;
            for (int m = 1; m <= k + 1; m++) begin
                if (walk[k+1] > walk[m]) leaves_zero[k] = 1'b0;
            end
            for (int m = 1; m <= k; m++) begin
                if (walk[k] - walk[m] > 4'sd1) low_before[k] = 1'b0;
            end
        end

        chain_count[0] = count;
        chain_ap[0] = aperture;
        for (int k = 0; k < 4; k++) begin
            if (!queue[k].closing) begin
                chain_count[k+1] = (chain_count[k] == 4'd15) ? 4'd15 : chain_count[k] + 4'd1;
                chain_ap[k+1] = queue[k].ap;
            end else begin
                chain_count[k+1] = (chain_count[k] == 4'd0) ? 4'd0 : chain_count[k] - 4'd1;
                chain_ap[k+1] = low_before[k] ? 9'd0 : chain_ap[k];
            end
        end
    end

    // PIXELS
    // E(p) is 0 where a crossing on p leaves the count at 0, otherwise the aperture after every
    // crossing up to p. The aperture is 0 whenever the count is.
    logic [8:0] pixel_ap [16];
    logic [15:0] pixel_zero;
    logic [8:0] pixel [16];

    for (genvar i = 0; i < 16; i++) begin : g_pixel
        logic [3:0] applied;    // crossing k lies on or before pixel i
        logic [3:0] on_pixel;
        logic [8:0] base_ap;
        logic       base_zero;

        for (genvar k = 0; k < 4; k++) begin : g_applied
            assign applied[k] = in_window[k] & reach_le[k][i];
            if (i == 0) begin : g_on0
                assign on_pixel[k] = applied[k];
            end else begin : g_on
                assign on_pixel[k] = applied[k] & ~reach_le[k][i-1];
            end
        end

        if (i < 8) begin : g_first_group
            assign base_ap = partial_ap[i];
            assign base_zero = partial_zero[i];
        end else begin : g_second_group
            assign base_ap = aperture;
            assign base_zero = 1'b0;
        end

        always_comb begin
            pixel_ap[i] = base_ap;
            for (int k = 0; k < 4; k++) begin
                if (applied[k]) begin
                    pixel_ap[i] = chain_ap[k+1];
                end
            end
        end

        assign pixel_zero[i] = base_zero | (|(on_pixel & leaves_zero));
        assign pixel[i] = pixel_zero[i] ? 9'd0 : pixel_ap[i];
    end

    // GROUP PASS
    // Group g may pass once nothing at or below its last pixel can still come: both lane bounds and
    // the sorter's head are past it, the retire port shows nothing below it, and at most four of the
    // queue's crossings lie in it.
    logic       clear_one;
    logic       clear_two;
    logic       clear_four;
    logic [9:0] group_beyond;        // g + 4
    logic       emit_one;
    logic       emit_two;
    logic       emit_four;
    logic [2:0] window_count;
    logic [2:0] group_count;
    logic       row_end;
    logic [4:0] map_count;

    assign clear_one = (lane_bound[12:3] >= group_next)
                     & (lane_bound[25:16] >= group_next)
                     & (sort_head[12:3] >= group_next)
                     & ~(ret_valid[0] & ({1'b0, ret_x[11:3]} < group_next));
    assign clear_two = (lane_bound[12:3] >= group_after)
                     & (lane_bound[25:16] >= group_after)
                     & (sort_head[12:3] >= group_after)
                     & ~(ret_valid[0] & ({1'b0, ret_x[11:3]} < group_after));

    assign group_beyond = group_after + 10'd2;
    assign clear_four = (lane_bound[12:3] >= group_beyond)
                      & (lane_bound[25:16] >= group_beyond)
                      & (sort_head[12:3] >= group_beyond)
                      & ~(ret_valid[0] & ({1'b0, ret_x[11:3]} < group_beyond));

    // FOUR GROUPS
    // Four groups that hold no crossing go in one cycle, each with the aperture that the fill holds, as the second
    // word of a pair does. The queue is in x order, so its first entry shows whether a crossing lies in them.
    logic quiet_four;

    assign quiet_four = ~queue_valid[0] | ({1'b0, queue[0].x[11:3]} >= group_beyond);
    assign emit_four = row_run & clear_four & quiet_four & (map_count <= 5'(MAP_DEPTH - 4)) & (group <= 9'd508);
    assign emit_two = row_run & clear_two & ~in_window[4] & (map_count <= 5'(MAP_DEPTH - 2)) & (group != 9'd511)
                    & ~emit_four;
    assign emit_one = row_run & clear_one & ~in_group[4] & (map_count <= 5'(MAP_DEPTH - 1)) & ~emit_two & ~emit_four;

    assign window_count = 3'(in_window[0]) + 3'(in_window[1]) + 3'(in_window[2]) + 3'(in_window[3]);
    assign group_count = 3'(in_group[0]) + 3'(in_group[1]) + 3'(in_group[2]) + 3'(in_group[3]);
    assign pop_count = !row_run ? 3'd0 : (emit_two ? window_count : group_count);
    assign row_end = (emit_four && group == 9'd508) || (emit_two && group == 9'd510) || (emit_one && group == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_run <= 1'b0;
            group <= '0;
            group_next <= 10'd1;
            group_after <= 10'd2;
            count <= '0;
            aperture <= '0;
            fill_parity <= 1'b0;
            fill_row_done <= 1'b0;
            err_late_crossing <= 1'b0;
            partial_zero <= '0;
            touched <= 1'b0;
        end else begin
            fill_row_done <= row_end;
            err_late_crossing <= row_run & (|(late & in_group[3:0]));

            // band_active is a cycle behind fill_row_done, so no row starts in that cycle
            if (!row_run) begin
                if (band_active && !fill_row_done) begin
                    row_run <= 1'b1;
                    group <= '0;
                    group_next <= 10'd1;
                    group_after <= 10'd2;
                end
            end else if (row_end) begin
                row_run <= 1'b0;
                fill_parity <= ~fill_parity;
                count <= '0;
                aperture <= '0;
                partial_zero <= '0;
                touched <= 1'b0;
            end else begin
                count <= chain_count[pop_count];
                aperture <= chain_ap[pop_count];
                if (emit_four) begin
                    group <= group + 9'd4;
                    group_next <= group_next + 10'd4;
                    group_after <= group_after + 10'd4;
                    partial_zero <= '0;
                    touched <= 1'b0;
                end else if (emit_two) begin
                    group <= group + 9'd2;
                    group_next <= group_next + 10'd2;
                    group_after <= group_after + 10'd2;
                    partial_zero <= '0;
                    touched <= 1'b0;
                end else if (emit_one) begin
                    group <= group + 9'd1;
                    group_next <= group_next + 10'd1;
                    group_after <= group_after + 10'd1;
                    partial_zero <= '0;
                    touched <= 1'b0;
                end else begin
                    partial_zero <= pixel_zero[7:0];
                    touched <= touched | (pop_count != 3'd0);
                end
            end
        end
    end

    // The path reset clears the partial map as well, so that a reset in mid-row or at power-up leaves no stale
    // aperture in the first group of the next row.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_ap <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (row_end) begin
                    partial_ap[i] <= '0;
                end else if (emit_one || emit_two || emit_four) begin
                    partial_ap[i] <= chain_ap[pop_count];
                end else begin
                    partial_ap[i] <= pixel_ap[i];
                end
            end
        end
    end

    // EXPECTED MAP FIFO
    // Every word has its own clock gate, opened only in the cycle that writes it. Each word also keeps a flag for a
    // group that holds no crossing, whose pixels all carry the aperture of the group before's last pixel.
    logic [71:0] first_word;
    logic [71:0] second_word;
    logic        first_flat;
    logic        second_flat;
    logic [MAP_DEPTH-1:0][71:0] map_word;
    logic [MAP_DEPTH-1:0] map_flat;
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [2:0]  map_pops;

    for (genvar i = 0; i < 8; i++) begin : g_word
        assign first_word[9*i +: 9] = pixel[i];
        assign second_word[9*i +: 9] = pixel[i+8];
    end

    assign first_flat = (group_count == 3'd0) & ~touched;
    assign second_flat = (window_count == group_count);

    logic [MAP_DEPTH-1:0] at_write;

    assign at_write = MAP_DEPTH'(1) << write_ptr;

    for (genvar j = 0; j < MAP_DEPTH; j++) begin : g_map
        logic write_first;
        logic write_second;
        logic word_clk;

        assign write_first = (emit_one | emit_two | emit_four) & at_write[j];
        assign write_second = ((emit_two | emit_four) & at_write[(j + MAP_DEPTH - 1) % MAP_DEPTH])
                            | (emit_four & (at_write[(j + MAP_DEPTH - 2) % MAP_DEPTH]
                                            | at_write[(j + MAP_DEPTH - 3) % MAP_DEPTH]));

        clk_gate u_gate (
            .clk(clk),
            .enable(write_first | write_second),
            .test_mode(test_mode),
            .gclk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            map_word[j] <= write_first ? first_word : second_word;
            map_flat[j] <= write_first ? first_flat : second_flat;
        end
    end

    assign map_valid = map_count != 5'd0;
    assign map_two = map_count > 5'd1;
    assign map_four = map_count > 5'd3;
    assign map_data = map_word[read_ptr];
    assign map_next_flat = map_flat[read_ptr + 4'd1];
    assign map_pops = (map_valid & map_ready) ? {map_pop_four, map_pop_two, ~map_pop_two & ~map_pop_four} : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            map_count <= '0;
        end else begin
            write_ptr <= write_ptr + (emit_four ? 4'd4 : (emit_two ? 4'd2 : (emit_one ? 4'd1 : 4'd0)));
            read_ptr <= read_ptr + 4'(map_pops);
            map_count <= map_count + (emit_four ? 5'd4 : (emit_two ? 5'd2 : (emit_one ? 5'd1 : 5'd0))) - 5'(map_pops);
        end
    end

    assign busy = row_run | queue_valid[0] | map_valid;

endmodule
