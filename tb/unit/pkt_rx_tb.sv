// Unit testbench for the packet front end: random legal and malformed packets under random back-pressure.
module pkt_rx_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;        // either reset
    logic rst_core_n = 1'b1;   // core reset alone

    always #5 clk = ~clk;

    // Reset is asserted by an edge, so that every asynchronous reset acts.
    initial begin
        #1;
        rst_n = 1'b0;
        rst_core_n = 1'b0;
    end

    logic        pkt_valid;
    logic        pkt_last;
    logic [63:0] pkt_data;
    logic        pkt_ready;
    logic        reg_wr_valid;
    logic [7:0]  reg_wr_addr;
    logic [31:0] reg_wr_data;
    logic        edge_wr_valid;
    logic [8:0]  edge_wr_index;
    logic [63:0] edge_wr_data;
    logic        edge_wr_ready;
    logic        band_valid;
    logic [9:0]  band_rows_m1;
    logic [9:0]  band_records;
    logic        band_ready;
    logic        ap_wr_valid;
    logic [8:0]  ap_wr_addr;
    logic [63:0] ap_wr_data;
    logic        ap_wr_ready;
    logic        err_malformed;

    pkt_rx u_dut (.*, .test_mode(1'b0));

    // EXPECTED EVENTS
    // Kind 0 register write, 1 edge word, 2 aperture word, 3 band start, 4 malformed.
    typedef struct {
        int          kind;
        int          index;
        logic [63:0] data;
    } event_t;

    event_t expected [$];
    logic [64:0] words [$];   // last, data
    int errors = 0;
    int seen [5];
    int ready_percent = 100;
    int valid_percent = 100;

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    task automatic expect_event(input int kind, input int index, input logic [63:0] data);
        event_t e;
        e.kind = kind;
        e.index = index;
        e.data = data;
        expected.push_back(e);
    endtask

    task automatic add_packet();
        logic [63:0] header;
        int          type_code;
        int          data_words;
        int          first;
        int          choice;
        header = random_word();
        choice = $urandom_range(0, 99);
        if (choice < 25) begin
            type_code = 1;
        end else if (choice < 50) begin
            type_code = 2;
        end else if (choice < 75) begin
            type_code = 3;
        end else if (choice < 90) begin
            type_code = 4;
        end else begin
            type_code = $urandom_range(0, 15);
        end
        header[63:60] = 4'(type_code);
        data_words = 0;
        case (type_code)
            1: begin
                header[55:48] = ($urandom_range(0, 9) == 0) ? 8'($urandom) : 8'($urandom_range(0, 1));
                data_words = ($urandom_range(0, 9) == 0) ? $urandom_range(1, 3) : 0;
                if (data_words == 0 && header[55:49] == 7'd0) begin
                    expect_event(0, header[55:48], {32'd0, header[31:0]});
                end else begin
                    expect_event(4, 0, 0);
                end
            end
            2, 3: begin
                data_words = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 12);
                first = ($urandom_range(0, 3) == 0) ? $urandom_range(500, 511) : $urandom_range(0, 511);
                header[8:0] = 9'(first);
                if (data_words == 0) begin
                    expect_event(4, 0, 0);
                end
            end
            4: begin
                case ($urandom_range(0, 5))
                    0: header[25:16] = 10'($urandom_range(512, 513));
                    1: header[25:16] = 10'($urandom_range(514, 1023));
                    default: header[25:16] = 10'($urandom_range(0, 512));
                endcase
                data_words = ($urandom_range(0, 9) == 0) ? $urandom_range(1, 2) : 0;
                if (data_words == 0 && header[25:16] <= 10'd512) begin
                    expect_event(3, header[25:16], {54'd0, header[9:0]});
                end else begin
                    expect_event(4, 0, 0);
                end
            end
            5: begin
                // a Restart in normal operation does nothing, and one with data words is malformed
                data_words = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 2) : 0;
                if (data_words != 0) begin
                    expect_event(4, 0, 0);
                end
            end
            default: begin
                data_words = $urandom_range(0, 3);
                expect_event(4, 0, 0);
            end
        endcase
        words.push_back({data_words == 0, header});
        for (int k = 0; k < data_words; k++) begin
            logic [63:0] word;
            word = random_word();
            words.push_back({k == data_words - 1, word});
            if ((type_code == 2 || type_code == 3) && first + k <= 511) begin
                expect_event(type_code - 1, first + k, word);
            end else if ((type_code == 2 || type_code == 3) && first + k == 512) begin
                expect_event(4, 0, 0);
            end
        end
    endtask

    // Words that the receiver must drop after a reset: random packets of every type, none of them a
    // Restart with pkt_last, so nothing of them may be dispatched.
    task automatic add_dropped_packet();
        logic [63:0] header;
        int          data_words;
        header = random_word();
        header[63:60] = 4'($urandom_range(0, 6));
        if ($urandom_range(0, 1) == 0) begin
            header[55:48] = 8'd0;
            header[25:16] = 10'($urandom_range(0, 512));
        end
        data_words = (header[63:60] == 4'd5) ? $urandom_range(1, 3) : $urandom_range(0, 4);
        words.push_back({data_words == 0, header});
        for (int k = 0; k < data_words; k++) begin
            words.push_back({k == data_words - 1, random_word()});
        end
    endtask

    task automatic add_restart();
        logic [63:0] header;
        header = 64'd0;
        header[63:60] = 4'd5;
        words.push_back({1'b1, header});
    endtask

    // CHECK ONE DISPATCHED EVENT
    task automatic check_event(input int kind, input int index, input logic [63:0] data);
        event_t e;
        seen[kind]++;
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR unexpected event of kind %0d", kind);
        end else begin
            e = expected.pop_front();
            if (e.kind != kind || (kind != 4 && (e.index != index || e.data != data))) begin
                errors++;
                $display("ERROR got kind %0d index %0d data %h, expected kind %0d index %0d data %h",
                         kind, index, data, e.kind, e.index, e.data);
            end
        end
    endtask

    // A pixel reset alone leaves the registers running, so a register write may be dispatched while rst_n is low,
    // but nothing may reach the memories or the band logic then.
    always @(posedge clk) begin
        if (rst_core_n && !rst_n && (edge_wr_valid || ap_wr_valid || band_valid)) begin
            errors++;
            $display("ERROR dispatch to the path in reset");
        end
        if (rst_core_n) begin
            if ((reg_wr_valid + (edge_wr_valid && edge_wr_ready) + (ap_wr_valid && ap_wr_ready) +
                 (band_valid && band_ready) + err_malformed) > 1) begin
                errors++;
                $display("ERROR two dispatches in one cycle");
            end
            if (reg_wr_valid) begin
                check_event(0, reg_wr_addr, {32'd0, reg_wr_data});
            end
            if (edge_wr_valid && edge_wr_ready) begin
                check_event(1, edge_wr_index, edge_wr_data);
            end
            if (ap_wr_valid && ap_wr_ready) begin
                check_event(2, ap_wr_addr, ap_wr_data);
            end
            if (band_valid && band_ready) begin
                check_event(3, band_records, {54'd0, band_rows_m1});
            end
            if (err_malformed) begin
                check_event(4, 0, 0);
            end
        end
    end

    // A request that is offered stays unchanged until it is taken.
    logic        edge_held;
    logic [72:0] edge_held_value;
    logic        ap_held;
    logic [72:0] ap_held_value;
    logic        band_held;
    logic [19:0] band_held_value;

    always @(posedge clk) begin
        if (rst_n && edge_held && (!edge_wr_valid || edge_held_value != {edge_wr_index, edge_wr_data})) begin
            errors++;
            $display("ERROR edge request withdrawn or changed");
        end
        if (rst_n && ap_held && (!ap_wr_valid || ap_held_value != {ap_wr_addr, ap_wr_data})) begin
            errors++;
            $display("ERROR aperture request withdrawn or changed");
        end
        if (rst_n && band_held && (!band_valid || band_held_value != {band_rows_m1, band_records})) begin
            errors++;
            $display("ERROR band start withdrawn or changed");
        end
        edge_held <= rst_n && edge_wr_valid && !edge_wr_ready;
        edge_held_value <= {edge_wr_index, edge_wr_data};
        ap_held <= rst_n && ap_wr_valid && !ap_wr_ready;
        ap_held_value <= {ap_wr_addr, ap_wr_data};
        band_held <= rst_n && band_valid && !band_ready;
        band_held_value <= {band_rows_m1, band_records};
    end

    // DRIVERS
    int accepted = 0;
    int cycles = 0;

    always @(negedge clk) begin
        edge_wr_ready <= ($urandom_range(0, 99) < ready_percent);
        ap_wr_ready <= ($urandom_range(0, 99) < ready_percent);
        band_ready <= ($urandom_range(0, 99) < ready_percent);
    end

    // While capture is set, every register write that the port accepts is expected to be carried out. After the
    // first edge that samples rst_n low, the port must accept nothing.
    bit capture = 1'b0;
    bit at_header = 1'b1;
    int reset_edges = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (pkt_valid && pkt_ready) begin
            accepted <= accepted + 1;
            if (rst_core_n && reset_edges != 0) begin
                errors++;
                $display("ERROR word accepted %0d edges into a pixel reset", reset_edges + 1);
            end
            if (capture && at_header && words[0][63:60] == 4'd1) begin
                expect_event(0, words[0][55:48], {32'd0, words[0][31:0]});
            end
            at_header <= words[0][64];
            void'(words.pop_front());
        end
        reset_edges <= rst_n ? 0 : reset_edges + 1;
    end

    always @(negedge clk) begin
        if (words.size() != 0 && (pkt_valid || $urandom_range(0, 99) < valid_percent)) begin
            pkt_valid <= 1'b1;
            {pkt_last, pkt_data} <= words[0];
        end else begin
            pkt_valid <= 1'b0;
            pkt_last <= 1'bx;
            pkt_data <= 'x;
        end
    end

    initial begin
        pkt_valid = 1'b0;
        edge_wr_ready = 1'b1;
        ap_wr_ready = 1'b1;
        band_ready = 1'b1;
        edge_held = 1'b0;
        ap_held = 1'b0;
        band_held = 1'b0;
        repeat (3) @(negedge clk);
        if (pkt_ready !== 1'b0) begin
            errors++;
            $display("ERROR pkt_ready high in reset");
        end
        rst_n = 1'b1;
        rst_core_n = 1'b1;

        // The host's sequence after a reset: the first Restart ends the drop phase, the second is taken.
        add_restart();
        add_restart();

        // FULL RATE
        // Edge words with every ready high must be taken one per cycle.
        begin : full_rate
            logic [63:0] header;
            int          start_count;
            int          start_cycle;
            header = 64'd0;
            header[63:60] = 4'd2;
            header[8:0] = 9'd100;
            words.push_back({1'b0, header});
            for (int k = 0; k < 300; k++) begin
                logic [63:0] word;
                word = random_word();
                words.push_back({k == 299, word});
                if (100 + k <= 511) begin
                    expect_event(1, 100 + k, word);
                end else if (100 + k == 512) begin
                    expect_event(4, 0, 0);
                end
            end
            @(negedge clk);
            start_count = accepted;
            start_cycle = cycles;
            repeat (301) @(negedge clk);
            if (accepted - start_count < 300) begin
                errors++;
                $display("ERROR %0d words in 301 cycles at full rate", accepted - start_count);
            end
        end

        // RANDOM PACKETS
        for (int phase = 0; phase < 4; phase++) begin
            ready_percent = (phase == 0) ? 100 : 25 * phase;
            valid_percent = (phase == 1) ? 100 : 60;
            repeat (400) add_packet();
            while (words.size() != 0) begin
                @(negedge clk);
            end
            repeat (10) @(negedge clk);
        end

        // RESET IN A PACKET
        // The DMA goes on with the rest of the cut packet and the packets queued behind it. The receiver
        // must drop the tail through its pkt_last, then whole packets until a Restart, at full rate and
        // with no event or error. A Restart with a data word is not taken.
        for (int trial = 0; trial < 40; trial++) begin : reset_cut
            logic [63:0] header;
            int          tail_words;
            int          start_count;
            int          start_cycle;
            int          sent;
            ready_percent = 0;
            repeat (2) @(negedge clk);
            header = 64'd0;
            header[63:60] = 4'd3;
            header[8:0] = 9'd7;
            words.push_back({1'b0, header});
            words.push_back({1'b0, 64'h1111});
            words.push_back({1'b1, 64'h2222});
            repeat (6) @(negedge clk);
            rst_n = 1'b0;
            rst_core_n = 1'b0;
            words.delete();
            @(negedge clk);
            if (pkt_ready !== 1'b0) begin
                errors++;
                $display("ERROR pkt_ready high in reset");
            end
            rst_n = 1'b1;
            rst_core_n = 1'b1;
            ready_percent = (trial % 2 == 0) ? 100 : 40;
            valid_percent = (trial % 2 == 0) ? 100 : 60;
            @(negedge clk);
            if (pkt_ready !== 1'b1) begin
                errors++;
                $display("ERROR pkt_ready low after reset");
            end

            // odd trials have no cut tail, so the first Restart is the word that ends the drop phase
            tail_words = (trial % 2 == 0) ? $urandom_range(1, 5) : 0;
            for (int k = 0; k < tail_words; k++) begin
                words.push_back({k == tail_words - 1, random_word()});
            end
            if (tail_words == 0) add_restart();
            repeat ($urandom_range(0, 6)) add_dropped_packet();
            sent = words.size();
            start_count = accepted;
            start_cycle = cycles;
            while (words.size() != 0) @(negedge clk);
            if (trial % 2 == 0 && accepted - start_count != sent) begin
                errors++;
                $display("ERROR %0d of %0d dropped words accepted", accepted - start_count, sent);
            end
            if (trial % 2 == 0 && cycles - start_cycle > sent + 2) begin
                errors++;
                $display("ERROR %0d dropped words took %0d cycles at full rate", sent, cycles - start_cycle);
            end

            add_restart();
            add_restart();
            header = 64'd0;
            header[63:60] = 4'd1;
            header[55:48] = 8'd0;
            header[31:0] = 32'(trial + 32'h55);
            words.push_back({1'b1, header});
            expect_event(0, 0, 64'(trial + 32'h55));
            while (words.size() != 0) @(negedge clk);
            repeat (10) @(negedge clk);
        end

        // PIXEL RESET ALONE
        // rst_n then comes from a clk_core register and falls just after an edge. pkt_ready must stay high
        // to the next edge and fall there, and rise one edge after the release, so that it never changes
        // between edges. The receiver then drops as after any reset.
        ready_percent = 100;
        valid_percent = 100;
        for (int trial = 0; trial < 8; trial++) begin : pixel_reset
            logic [63:0] header;
            while (pkt_ready !== 1'b1) @(posedge clk);
            @(posedge clk);
            #1;
            rst_n = 1'b0;
            #3;
            if (pkt_ready !== 1'b1) begin
                errors++;
                $display("ERROR pkt_ready fell between edges on a pixel reset");
            end
            @(posedge clk);
            #1;
            if (pkt_ready !== 1'b0) begin
                errors++;
                $display("ERROR pkt_ready high after the edge that follows a pixel reset");
            end
            repeat (trial + 1) @(posedge clk);
            #1;
            rst_n = 1'b1;
            #3;
            if (pkt_ready !== 1'b0) begin
                errors++;
                $display("ERROR pkt_ready rose between edges after a pixel reset");
            end
            @(posedge clk);
            #1;
            if (pkt_ready !== 1'b1) begin
                errors++;
                $display("ERROR pkt_ready low one edge after a pixel reset ended");
            end
            repeat (trial % 3) add_dropped_packet();
            add_restart();
            add_restart();
            header = 64'd0;
            header[63:60] = 4'd1;
            header[55:48] = 8'd0;
            header[31:0] = 32'(trial + 32'h99);
            words.push_back({1'b1, header});
            expect_event(0, 0, 64'(trial + 32'h99));
            while (words.size() != 0) @(negedge clk);
            repeat (10) @(negedge clk);
        end

        // PIXEL RESET WITH WORDS IN FLIGHT
        // Register writes are sent back to back and rst_n falls at every offset from their first word, with the
        // buffer free or held full by a waiting aperture word and the write behind it. Each write that the port accepted, up to the
        // edge at which pkt_ready falls, must be carried out, and the waiting aperture word must be dropped. The
        // words not yet accepted are dropped after the release, as the rest of a cut stream.
        for (int trial = 0; trial < 32; trial++) begin : reset_in_flight
            logic [63:0] header;
            int          offset;
            bit          blocked;
            int          hold;
            offset = trial % 8;
            blocked = (trial / 8) % 2;
            hold = 2 + trial % 5;
            ready_percent = blocked ? 0 : 100;
            valid_percent = 100;
            while (pkt_ready !== 1'b1 || expected.size() != 0) @(negedge clk);
            capture = 1'b1;
            if (blocked) begin
                header = 64'd0;
                header[63:60] = 4'd3;
                header[8:0] = 9'd20;
                words.push_back({1'b0, header});
                words.push_back({1'b1, random_word()});
            end
            for (int k = 0; k < 6; k++) begin
                header = 64'd0;
                header[63:60] = 4'd1;
                header[55:48] = 8'd0;
                header[31:0] = 32'(32'h1000 * (trial + 1) + k);
                words.push_back({1'b1, header});
            end
            repeat (offset + 1) @(posedge clk);
            #1;
            rst_n = 1'b0;
            repeat (hold) @(posedge clk);
            #1;
            capture = 1'b0;
            rst_n = 1'b1;
            ready_percent = 100;
            add_restart();
            add_restart();
            header = 64'd0;
            header[63:60] = 4'd1;
            header[55:48] = 8'd0;
            header[31:0] = 32'(trial + 32'h77);
            words.push_back({1'b1, header});
            expect_event(0, 0, 64'(trial + 32'h77));
            while (words.size() != 0) @(negedge clk);
            repeat (10) @(negedge clk);
            if (expected.size() != 0) begin
                errors++;
                $display("ERROR pixel reset %0d edges after the first write, buffer %s: %0d accepted writes lost",
                         offset + 1, blocked ? "full" : "free", expected.size());
                expected.delete();
            end
        end

        if (expected.size() != 0) begin
            errors++;
            $display("ERROR %0d expected events never came", expected.size());
        end
        if (errors == 0) begin
            $display("pkt_rx_tb: %0d register writes, %0d edge words, %0d aperture words, %0d band starts, %0d malformed, PASS",
                     seen[0], seen[1], seen[2], seen[3], seen[4]);
        end else begin
            $display("pkt_rx_tb: %0d errors, FAIL", errors);
        end
        $finish;
    end

endmodule
