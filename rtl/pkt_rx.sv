// Packet input buffer, header decode and dispatch to the registers and memories.
module pkt_rx (
    input  logic        clk,
    input  logic        rst_n,        // either reset, taken as data
    input  logic        rst_core_n,   // core reset alone
    input  logic        test_mode,
    input  logic        pkt_valid,
    input  logic        pkt_last,
    input  logic [63:0] pkt_data,
    output logic        pkt_ready,
    output logic        reg_wr_valid,
    output logic [7:0]  reg_wr_addr,
    output logic [31:0] reg_wr_data,
    output logic        edge_wr_valid,
    output logic [8:0]  edge_wr_index,
    output logic [63:0] edge_wr_data,
    input  logic        edge_wr_ready,
    output logic        band_valid,
    output logic [9:0]  band_rows_m1,
    output logic [9:0]  band_records,
    input  logic        band_ready,
    output logic        ap_wr_valid,
    output logic [8:0]  ap_wr_addr,
    output logic [63:0] ap_wr_data,
    input  logic        ap_wr_ready,
    output logic        err_malformed
);

    localparam logic [3:0] TYPE_REG_WRITE = 4'd1;
    localparam logic [3:0] TYPE_EDGE      = 4'd2;
    localparam logic [3:0] TYPE_APERTURE  = 4'd3;
    localparam logic [3:0] TYPE_BAND      = 4'd4;
    localparam logic [3:0] TYPE_RESTART   = 4'd5;

    // INPUT BUFFER
    // Two entries, head and skid. pkt_ready is the registered "not full" of the next state, so the
    // memories' ready inputs reach only flops and never the port.
    logic        head_valid;
    logic        head_last;
    logic [63:0] head_data;
    logic        skid_valid;
    logic        skid_last;
    logic [63:0] skid_data;
    logic        accept;
    logic        pop;

    assign accept = pkt_valid & pkt_ready;

    logic head_load;
    logic skid_load;
    logic head_valid_next;
    logic skid_valid_next;

    assign head_load = accept & (~head_valid | (pop & ~skid_valid));
    assign skid_load = accept & ~head_load;

    always_comb begin
        head_valid_next = head_valid;
        skid_valid_next = skid_valid;
        if (pop) begin
            head_valid_next = skid_valid | accept;
            skid_valid_next = 1'b0;
        end else if (accept) begin
            head_valid_next = 1'b1;
            skid_valid_next = head_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // Under a pixel reset alone rst_n comes from a clk_core register, and pkt_ready takes it as data, so
    // the port falls at the edge after rst_n does and never changes between edges. The buffer is not reset
    // by rst_n, because it still takes the word accepted at that edge.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pkt_ready <= 1'b0;
        end else begin
            pkt_ready <= rst_n & ~(head_valid_next & skid_valid_next);
        end
    end

    logic head_clk;
    logic skid_clk;
    logic head_enable;

    assign head_enable = head_load | (pop & skid_valid);

    clk_gate u_head_gate (
        .clk(clk),
        .enable(head_enable),
        .test_mode(test_mode),
        .gclk(head_clk)
    );

    clk_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .test_mode(test_mode),
        .gclk(skid_clk)
    );

    always_ff @(posedge head_clk) begin
        if (skid_valid) begin
            head_last <= skid_last;
            head_data <= skid_data;
        end else begin
            head_last <= pkt_last;
            head_data <= pkt_data;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_last <= pkt_last;
        skid_data <= pkt_data;
    end

    // PACKET STATE
    typedef enum logic [1:0] {
        EXPECT_HEADER,
        EDGE_WORDS,
        APERTURE_WORDS,
        DROP_WORDS
    } state_t;

    state_t     state;
    logic [9:0] index;          // bit 9 set once the packet has run past 511
    logic       restart_wait;   // whole packets are dropped until a Restart is taken

    // HEADER DECODE
    logic [3:0] header_type;
    logic       address_known;
    logic       records_legal;
    logic       header_bad;

    assign header_type = head_data[63:60];
    assign address_known = (head_data[55:49] == 7'd0);
    assign records_legal = ~head_data[25] | (head_data[24:16] == 9'd0);

    always_comb begin
        case (header_type)
            TYPE_REG_WRITE: header_bad = ~head_last | ~address_known;
            TYPE_EDGE:      header_bad = head_last;
            TYPE_APERTURE:  header_bad = head_last;
            TYPE_BAND:      header_bad = ~head_last | ~records_legal;
            TYPE_RESTART:   header_bad = ~head_last;
            default:        header_bad = 1'b1;
        endcase
    end

    logic at_header;
    logic at_data;
    logic data_bad;
    logic restart_taken;

    // A header met while waiting for a Restart is dropped with its packet, with no error.
    assign at_header = head_valid & (state == EXPECT_HEADER) & ~restart_wait;
    assign restart_taken = head_valid & (state == EXPECT_HEADER) & restart_wait
                         & (header_type == TYPE_RESTART) & head_last;
    assign at_data = head_valid & ((state == EDGE_WORDS) | (state == APERTURE_WORDS));
    assign data_bad = index[9];

    // DISPATCH
    // Under a pixel reset alone the held words are still carried out in order, so that no accepted register
    // write is lost. Edge, aperture and band words go nowhere then, because the logic behind them is in reset.
    assign reg_wr_valid = at_header & (header_type == TYPE_REG_WRITE) & ~header_bad;
    assign reg_wr_addr = head_data[55:48];
    assign reg_wr_data = head_data[31:0];

    assign band_valid = at_header & (header_type == TYPE_BAND) & ~header_bad & rst_n;
    assign band_rows_m1 = head_data[9:0];
    assign band_records = head_data[25:16];

    assign edge_wr_valid = at_data & (state == EDGE_WORDS) & ~data_bad & rst_n;
    assign edge_wr_index = index[8:0];
    assign edge_wr_data = head_data;

    assign ap_wr_valid = at_data & (state == APERTURE_WORDS) & ~data_bad & rst_n;
    assign ap_wr_addr = index[8:0];
    assign ap_wr_data = head_data;

    assign err_malformed = (at_header & header_bad) | (at_data & data_bad);

    always_comb begin
        pop = 1'b0;
        if (head_valid & ~rst_n) begin
            pop = 1'b1;
        end else if (head_valid) begin
            case (state)
                EXPECT_HEADER:  pop = ~band_valid | band_ready;
                EDGE_WORDS:     pop = data_bad | edge_wr_ready;
                APERTURE_WORDS: pop = data_bad | ap_wr_ready;
                default:        pop = 1'b1;
            endcase
        end
    end

    // STATE UPDATE
    // A reset leaves the receiver dropping through the first word with pkt_last, because the host may
    // still be sending the rest of a packet that the reset cut. Under a pixel reset alone the state is
    // cleared at the edge that pops the last held word, once pkt_ready is low, so no word can follow.
    logic path_clear;

    assign path_clear = ~rst_n & ~pkt_ready & ~skid_valid;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= DROP_WORDS;
        end else if (path_clear) begin
            state <= DROP_WORDS;
        end else if (pop) begin
            case (state)
                EXPECT_HEADER: begin
                    if (head_last) begin
                        state <= EXPECT_HEADER;
                    end else if (header_bad || restart_wait) begin
                        state <= DROP_WORDS;
                    end else if (header_type == TYPE_EDGE) begin
                        state <= EDGE_WORDS;
                    end else begin
                        state <= APERTURE_WORDS;
                    end
                end
                EDGE_WORDS, APERTURE_WORDS: begin
                    if (head_last) begin
                        state <= EXPECT_HEADER;
                    end else if (data_bad) begin
                        state <= DROP_WORDS;
                    end
                end
                default: begin
                    if (head_last) begin
                        state <= EXPECT_HEADER;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            restart_wait <= 1'b1;
        end else if (path_clear) begin
            restart_wait <= 1'b1;
        end else if (restart_taken) begin
            restart_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (state == EXPECT_HEADER) begin
                index <= {1'b0, head_data[8:0]};
            end else begin
                index <= index + 10'd1;
            end
        end
    end

endmodule
