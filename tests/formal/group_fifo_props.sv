// Word order and occupancy of group_fifo, bound into it, with a clocked top for its gated storage.
module group_fifo_props #(
    parameter int GROUP_DEPTH = 5,
    localparam int INDEX = (GROUP_DEPTH > 1) ? $clog2(GROUP_DEPTH) : 1,
    localparam int COUNT = $clog2(GROUP_DEPTH + 1)
) (
    input logic             clk,
    input logic             rst_n,
    input logic             fifo_pop,
    input logic             full,
    input logic             empty,
    input logic             load,
    input logic [10:0]      word,
    input logic             head_valid,
    input logic             head_pop,
    input logic [10:0]      head_word,
    input logic [COUNT-1:0] count,
    input logic [INDEX-1:0] wr_index,
    input logic [INDEX-1:0] rd_index,
    input logic [10:0]      storage [GROUP_DEPTH]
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

    // run_cut pops only a valid head.
    always @(*) begin
        assume (!head_pop || head_valid);
    end

    // WRITES MINUS READS
    logic [COUNT:0] held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= held + {{COUNT{1'b0}}, fifo_pop} - {{COUNT{1'b0}}, head_pop};
        end
    end

    // TRACKED WORD
    // One write chosen freely is followed to its read, counting the words ahead of it.
    (* anyseq *) logic mark;
    logic           tracking;
    logic           tracked_out;
    logic [10:0]    tracked;
    logic [COUNT:0] ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
            tracked_out <= 1'b0;
            tracked <= '0;
            ahead <= '0;
        end else if (tracking) begin
            if (head_pop && ahead == '0) begin
                tracking <= 1'b0;
                tracked_out <= 1'b1;
            end else if (head_pop) begin
                ahead <= ahead - (COUNT + 1)'(1);
            end
        end else if (!tracked_out && mark && fifo_pop) begin
            tracking <= 1'b1;
            tracked <= word;
            ahead <= held - (COUNT + 1)'(head_pop);
        end
    end

    function automatic int slot(input int offset);
        return (int'(rd_index) + offset) % GROUP_DEPTH;
    endfunction

    always @(*) begin
        if (started && rst_n) begin
            // NO WRITE WHEN FULL
            assert (!(fifo_pop && full));
            assert (count <= COUNT'(GROUP_DEPTH));

            // NO READ WHEN EMPTY
            assert (!load || !empty);
            assert (head_valid || empty);

            // COUNT EQUALS WRITES MINUS READS
            assert (held == (COUNT + 1)'(count) + (COUNT + 1)'(head_valid));

            // ORDER
            if (tracking && head_pop && ahead == '0) begin
                assert (head_word == tracked);
            end

            // HELPER INVARIANTS
            assert (int'(rd_index) < GROUP_DEPTH);
            assert (int'(wr_index) == slot(int'(count)));
            if (tracking) begin
                assert (ahead < held);
                if (ahead == '0) begin
                    assert (head_word == tracked);
                end else begin
                    assert (storage[slot(int'(ahead) - 1)] == tracked);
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
    input logic        head_pop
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
        .head_pop(head_pop),
        .head_word(),
        .busy()
    );

endmodule
