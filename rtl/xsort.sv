// Parallel insertion sorter for the crossings of the two stepper lanes.
module xsort #(
    parameter int SORT_SLOTS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [1:0]  xing_valid,
    output logic [1:0]  xing_ready,
    input  logic [23:0] xing_x,
    input  logic [1:0]  xing_closing,
    input  logic [17:0] xing_ap,
    input  logic [1:0]  xing_parity,
    input  logic [25:0] lane_bound,
    input  logic        fill_parity,
    output logic [1:0]  ret_valid,
    input  logic        ret_ready,
    output logic [23:0] ret_x,
    output logic [1:0]  ret_closing,
    output logic [17:0] ret_ap,
    output logic [12:0] sort_head,
    output logic        err_sorter_overflow,
    output logic        busy
);

    localparam int N = SORT_SLOTS;

    typedef struct packed {
        logic       parity;
        logic       closing;
        logic [8:0] ap;
        logic [11:0] x;
    } crossing_t;

    // SLOT STATE
    logic [N-1:0] slot_valid;
    crossing_t [N-1:0] slot;
    logic [5:0]   stuck_cycles;

    // NEW CROSSINGS
    crossing_t   lane_xing [2];
    logic [12:0] new_key [2];
    logic [12:0] bound [2];

    for (genvar l = 0; l < 2; l++) begin : g_lane
        assign lane_xing[l] = '{parity:  xing_parity[l],
                                closing: xing_closing[l],
                                ap:      xing_ap[9*l +: 9],
                                x:       xing_x[12*l +: 12]};
        assign new_key[l] = {xing_parity[l] ^ fill_parity, xing_x[12*l +: 12]};
        assign bound[l] = lane_bound[13*l +: 13];
    end

    // COMPARATORS
    // cin carries the tie rule: at equal keys a new opening goes ahead of a closing slot, so that every
    // opening of a pixel retires before its closings whichever lane delivers first. Each compare has its
    // own cin gate, and a change of the rule only rewires those gates. The pair compare takes lane 1 as
    // the new crossing.
    logic [13*N-1:0] slot_keys;
    logic [N-1:0]    tie_ahead0;       // lane 0 opening against a closing slot
    logic [N-1:0]    tie_ahead1;
    logic            tie_pair;         // lane 1 opening against a lane 0 closing
    logic [N-1:0]    ahead_of_slot0;   // lane 0 crossing sorts before slot i
    logic [N-1:0]    ahead_of_slot1;
    logic            lane1_first;

    for (genvar i = 0; i < N; i++) begin : g_key
        assign slot_keys[13*i +: 13] = {slot[i].parity ^ fill_parity, slot[i].x};
        assign tie_ahead0[i] = ~xing_closing[0] & slot[i].closing;
        assign tie_ahead1[i] = ~xing_closing[1] & slot[i].closing;
    end

    assign tie_pair = ~xing_closing[1] & xing_closing[0];

    xsort_cmp u_cmp_lane0 [N-1:0] (
        .slot_key(slot_keys),
        .new_key(new_key[0]),
        .cin(tie_ahead0),
        .cout(ahead_of_slot0)
    );

    xsort_cmp u_cmp_lane1 [N-1:0] (
        .slot_key(slot_keys),
        .new_key(new_key[1]),
        .cin(tie_ahead1),
        .cout(ahead_of_slot1)
    );

    xsort_cmp u_cmp_pair (
        .slot_key(new_key[0]),
        .new_key(new_key[1]),
        .cin(tie_pair),
        .cout(lane1_first)
    );

    // RETIREMENT
    // A slot retires only below both lane bounds. Each lane gives its crossings in sweep order, so its
    // later ones lie at or above its bound: every crossing of a pixel is in the slots before the first of
    // them retires, and no new crossing, at a tie or not, goes ahead of a retirable one.
    // Head flags are registered with the slots, from the bounds of the cycle before. Bounds only rise
    // within a row, so a set flag is still true when it is used. This takes the bound compare off the
    // shift select, at one cycle of retire latency.
    logic [1:0] head_ready;
    logic [3:0] retirable;
    logic       stuck;
    logic       force_retire;
    logic [1:0] retire;
    logic [1:0] retire_count;

    for (genvar j = 0; j < 4; j++) begin : g_retirable
        assign retirable[j] = slot_valid[j]
                            & (slot[j].parity == fill_parity)
                            & ({1'b0, slot[j].x} < bound[0])
                            & ({1'b0, slot[j].x} < bound[1]);
    end

    // A full sorter whose head cannot retire stays so, because no lane can insert to raise its bound.
    // After 64 such cycles the head is offered anyway and held until span_fill takes it.
    assign stuck = slot_valid[N-1]
                 & (slot[0].parity == fill_parity)
                 & ~head_ready[0];
    assign force_retire = stuck & (stuck_cycles == 6'd63);

    assign ret_valid[0] = head_ready[0] | force_retire;
    assign ret_valid[1] = head_ready[0] & head_ready[1];
    assign ret_x = {slot[1].x, slot[0].x};
    assign ret_closing = {slot[1].closing, slot[0].closing};
    assign ret_ap = {slot[1].ap, slot[0].ap};

    assign retire = ret_valid & {2{ret_ready}};
    assign retire_count = {1'b0, retire[0]} + {1'b0, retire[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stuck_cycles <= '0;
        end else if (!stuck || (force_retire && ret_ready)) begin
            stuck_cycles <= '0;
        end else if (!force_retire) begin
            stuck_cycles <= stuck_cycles + 6'd1;
        end
    end

    assign err_sorter_overflow = force_retire & ret_ready;

    assign sort_head = (slot_valid[0] & (slot[0].parity == fill_parity)) ? {1'b0, slot[0].x} : 13'd4096;

    // INSERTION CONTROL
    // A lane whose bound is 4096 has left the fill's row, so it can only offer crossings of the next
    // row. Those cannot retire before the row ends, so they may fill at most half of the slots and the
    // rest stays free for the lagging lane.
    logic       free_one;
    logic       free_three;
    logic       below_half;
    logic       lane1_lower;
    logic [1:0] lane_ahead;
    logic [1:0] insert;

    assign free_one = ~slot_valid[N-1];
    assign free_three = ~slot_valid[N-3];
    assign below_half = ~slot_valid[N/2-1];
    assign lane1_lower = bound[1] < bound[0];
    assign lane_ahead[0] = bound[0][12];
    assign lane_ahead[1] = bound[1][12];

    assign xing_ready[0] = lane_ahead[0] ? below_half : (free_three | (free_one & ~lane1_lower));
    assign xing_ready[1] = lane_ahead[1] ? below_half : (free_three | (free_one & lane1_lower));
    assign insert = xing_valid & xing_ready;

    // SLOTS AFTER RETIREMENT
    // Index k of the shifted view is old slot k + retire_count. Past the end it reads as empty, and
    // every new crossing goes ahead of an empty slot.
    crossing_t    kept [N];
    logic [N-1:0] kept_valid;
    logic [N-1:0] kept_ahead0;   // lane 0 crossing goes ahead of kept slot k
    logic [N-1:0] kept_ahead1;
    logic [1:0]   kept_retirable;

    for (genvar k = 0; k < N; k++) begin : g_kept
        logic ahead0_r0;
        logic ahead0_r1;
        logic ahead0_r2;
        logic ahead1_r0;
        logic ahead1_r1;
        logic ahead1_r2;

        assign ahead0_r0 = ahead_of_slot0[k] | ~slot_valid[k];
        assign ahead1_r0 = ahead_of_slot1[k] | ~slot_valid[k];

        if (k + 1 < N) begin : g_r1
            assign ahead0_r1 = ahead_of_slot0[k+1] | ~slot_valid[k+1];
            assign ahead1_r1 = ahead_of_slot1[k+1] | ~slot_valid[k+1];
        end else begin : g_r1_empty
            assign ahead0_r1 = 1'b1;
            assign ahead1_r1 = 1'b1;
        end

        if (k + 2 < N) begin : g_r2
            assign ahead0_r2 = ahead_of_slot0[k+2] | ~slot_valid[k+2];
            assign ahead1_r2 = ahead_of_slot1[k+2] | ~slot_valid[k+2];
        end else begin : g_r2_empty
            assign ahead0_r2 = 1'b1;
            assign ahead1_r2 = 1'b1;
        end

        always_comb begin
            case (retire_count)
                2'd1: begin
                    kept_ahead0[k] = insert[0] & ahead0_r1;
                    kept_ahead1[k] = insert[1] & ahead1_r1;
                end
                2'd2: begin
                    kept_ahead0[k] = insert[0] & ahead0_r2;
                    kept_ahead1[k] = insert[1] & ahead1_r2;
                end
                default: begin
                    kept_ahead0[k] = insert[0] & ahead0_r0;
                    kept_ahead1[k] = insert[1] & ahead1_r0;
                end
            endcase
        end

        always_comb begin
            kept[k] = slot[k];
            kept_valid[k] = slot_valid[k];
            if (retire_count == 2'd1) begin
                kept[k] = slot[(k+1)%N];
                kept_valid[k] = (k + 1 < N) ? slot_valid[(k+1)%N] : 1'b0;
            end else if (retire_count == 2'd2) begin
                kept[k] = slot[(k+2)%N];
                kept_valid[k] = (k + 2 < N) ? slot_valid[(k+2)%N] : 1'b0;
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_kept_retirable
        always_comb begin
            case (retire_count)
                2'd1: kept_retirable[k] = retirable[k+1];
                2'd2: kept_retirable[k] = retirable[k+2];
                default: kept_retirable[k] = retirable[k];
            endcase
        end
    end

    // PLACEMENT OF THE NEW CROSSINGS
    // A new crossing lands just ahead of the first kept slot that it sorts before, and one place
    // further when the other new crossing goes first.
    logic         lane1_before;
    logic         lane0_before;
    logic [N-1:0] place0;
    logic [N-1:0] place1;

    assign lane1_before = insert[0] & insert[1] & lane1_first;
    assign lane0_before = insert[0] & insert[1] & ~lane1_first;

    for (genvar i = 0; i < N; i++) begin : g_place
        logic edge0_here;
        logic edge1_here;
        logic edge0_prev;
        logic edge1_prev;

        if (i == 0) begin : g_first
            assign edge0_here = kept_ahead0[0];
            assign edge1_here = kept_ahead1[0];
            assign edge0_prev = 1'b0;
            assign edge1_prev = 1'b0;
        end else if (i == 1) begin : g_second
            assign edge0_here = kept_ahead0[1] & ~kept_ahead0[0];
            assign edge1_here = kept_ahead1[1] & ~kept_ahead1[0];
            assign edge0_prev = kept_ahead0[0];
            assign edge1_prev = kept_ahead1[0];
        end else begin : g_other
            assign edge0_here = kept_ahead0[i] & ~kept_ahead0[i-1];
            assign edge1_here = kept_ahead1[i] & ~kept_ahead1[i-1];
            assign edge0_prev = kept_ahead0[i-1] & ~kept_ahead0[i-2];
            assign edge1_prev = kept_ahead1[i-1] & ~kept_ahead1[i-2];
        end

        assign place0[i] = lane1_before ? edge0_prev : edge0_here;
        assign place1[i] = lane0_before ? edge1_prev : edge1_here;
    end

    // SLOT UPDATE
    // Kept slot k moves to k plus the number of new crossings ahead of it, so slot i takes kept slot
    // i, i-1 or i-2, or a new crossing. The selects are one-hot.
    for (genvar i = 0; i < N; i++) begin : g_slot
        logic      take_same;
        logic      take_one_back;
        logic      take_two_back;
        crossing_t next_slot;
        logic      next_valid;

        assign take_same = ~kept_ahead0[i] & ~kept_ahead1[i];
        if (i >= 1) begin : g_one_back
            assign take_one_back = kept_ahead0[i-1] ^ kept_ahead1[i-1];
        end else begin : g_no_one_back
            assign take_one_back = 1'b0;
        end
        if (i >= 2) begin : g_two_back
            assign take_two_back = kept_ahead0[i-2] & kept_ahead1[i-2];
        end else begin : g_no_two_back
            assign take_two_back = 1'b0;
        end

        always_comb begin
            next_slot = ({$bits(crossing_t){take_same}} & kept[i])
                      | ({$bits(crossing_t){take_one_back}} & kept[(i+N-1)%N])
                      | ({$bits(crossing_t){take_two_back}} & kept[(i+N-2)%N])
                      | ({$bits(crossing_t){place0[i]}} & lane_xing[0])
                      | ({$bits(crossing_t){place1[i]}} & lane_xing[1]);
            next_valid = (take_same & kept_valid[i])
                       | (take_one_back & kept_valid[(i+N-1)%N])
                       | (take_two_back & kept_valid[(i+N-2)%N])
                       | place0[i]
                       | place1[i];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid[i] <= 1'b0;
            end else begin
                slot_valid[i] <= next_valid;
            end
        end

        always_ff @(posedge clk) begin
            slot[i] <= next_slot;
        end

        if (i < 2) begin : g_head
            logic next_head_ready;

            if (i == 0) begin : g_head0
                assign next_head_ready = take_same & kept_retirable[0];
            end else begin : g_head1
                assign next_head_ready = (take_same & kept_retirable[1]) | (take_one_back & kept_retirable[0]);
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head_ready[i] <= 1'b0;
                end else begin
                    head_ready[i] <= next_head_ready;
                end
            end
        end
    end

    assign busy = slot_valid[0];

endmodule
