// Result record FIFO and the two-beat result port.
module res_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         rec_valid,
    output logic         rec_ready,
    output logic         rec_empty,    // no record stored
    input  logic [127:0] rec_data,
    output logic         res_valid,
    output logic         res_last,
    output logic [63:0]  res_data,
    input  logic         res_ready,
    output logic         busy
);

    // RECORD FIFO STATE
    logic       write_ptr;
    logic       read_ptr;
    logic [1:0] count;
    logic       beat_one_next;   // beat 0 of the head record has been loaded
    logic       push;
    logic       pop;

    assign rec_ready = ~count[1];
    assign push = rec_valid & ~count[1];

    // OUTPUT STAGE CONTROL
    // res_ready reaches only these few gates and the output gate's enable.
    logic advance;
    logic fifo_empty;
    logic load;

    assign fifo_empty = (count == 2'd0);
    assign rec_empty = fifo_empty;
    assign advance = ~res_valid | res_ready;
    assign load = advance & (~fifo_empty | rec_valid);
    assign pop = advance & ~fifo_empty & beat_one_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
            beat_one_next <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= ~write_ptr;
            end
            if (pop) begin
                read_ptr <= ~read_ptr;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
            if (load) begin
                beat_one_next <= ~beat_one_next;
            end
        end
    end

    // RECORD STORAGE
    logic [127:0] entry_0;
    logic [127:0] entry_1;
    logic         entry_0_clk;
    logic         entry_1_clk;

    clk_gate u_entry_0_gate (
        .clk(clk),
        .enable(push & ~write_ptr),
        .test_mode(test_mode),
        .gclk(entry_0_clk)
    );

    clk_gate u_entry_1_gate (
        .clk(clk),
        .enable(push & write_ptr),
        .test_mode(test_mode),
        .gclk(entry_1_clk)
    );

    always_ff @(posedge entry_0_clk) begin
        entry_0 <= rec_data;
    end

    always_ff @(posedge entry_1_clk) begin
        entry_1 <= rec_data;
    end

    // NEXT BEAT
    // An empty FIFO hands beat 0 of an arriving record straight to the output, which saves a cycle of the
    // lone-result latency. The record is still written, and its beat 1 follows from the FIFO.
    logic [127:0] head;
    logic [63:0]  next_beat;

    assign head = read_ptr ? entry_1 : entry_0;

    always_comb begin
        if (fifo_empty) begin
            next_beat = rec_data[63:0];
        end else if (beat_one_next) begin
            next_beat = head[127:64];
        end else begin
            next_beat = head[63:0];
        end
    end

    // OUTPUT REGISTERS
    logic data_clk;

    clk_gate u_data_gate (
        .clk(clk),
        .enable(load),
        .test_mode(test_mode),
        .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        res_data <= next_beat;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
        end else if (advance) begin
            res_valid <= load;
            res_last <= load & beat_one_next;
        end
    end

    assign busy = res_valid | ~fifo_empty;

endmodule
