// Unit testbench of group_fifo against a queue model of its words.
`timescale 1ns/1ps

module group_fifo_tb #(
    parameter int GROUP_DEPTH = 64
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [7:0]  threshold = 8'h80;
    logic        fifo_valid;
    logic        fifo_pop;
    logic [66:0] fifo_data;
    logic        head_valid;
    logic        head_pop;
    logic [10:0] head_word;
    logic        busy;

    always #4 clk = ~clk;

    group_fifo #(
        .GROUP_DEPTH(GROUP_DEPTH)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .threshold(threshold),
        .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop),
        .fifo_data(fifo_data),
        .head_valid(head_valid),
        .head_pop(head_pop),
        .head_word(head_word),
        .busy(busy)
    );

    // SOURCE AND SINK
    // The pixel FIFO stand-in offers the next word of its queue, and the sink pops the head at random.
    logic [66:0] source [$];
    int          source_gap = 10;   // percent of cycles with the pixel FIFO empty
    int          pop_gap = 10;      // percent of cycles in which a valid head is not popped
    bit          source_on;
    bit          sink_on;

    // Inputs change at the falling edge, so that each rising edge samples settled values.
    always @(negedge clk) begin
        source_on = ($urandom_range(99) >= source_gap);
        sink_on = ($urandom_range(99) >= pop_gap);
        fifo_valid = source_on && (source.size() != 0);
        fifo_data = (source.size() != 0) ? source[0] : 67'bx;
        head_pop = sink_on && head_valid;
    end

    // MODEL
    // A word is thresholded when it leaves the pixel FIFO. A row start uses THRESHOLD and latches it for the
    // words after it.
    logic [10:0] expected [$];
    int          model_threshold = 0;
    int          written = 0;
    int          read = 0;
    int          errors = 0;

    function automatic logic [10:0] model_word(logic [66:0] w);
        logic [10:0] m;
        int          level;
        if (w[64]) begin
            model_threshold = threshold;
        end
        level = w[64] ? threshold : model_threshold;
        m = {w[66:64], 8'd0};
        for (int i = 0; i < 8; i++) begin
            m[i] = (w[8 * i +: 8] >= 8'(level));
        end
        return m;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            // Room for the head and GROUP_DEPTH stored words, and a pop on every cycle with room.
            if (fifo_pop !== (fifo_valid && (expected.size() <= GROUP_DEPTH))) begin
                $display("ERROR %0t: fifo_pop %b with %0d words held, source valid %b", $time, fifo_pop,
                         expected.size(), fifo_valid);
                errors++;
            end
            // The head shows the oldest word from the cycle after it was popped from the pixel FIFO.
            if (head_valid !== (expected.size() != 0) || busy !== head_valid) begin
                $display("ERROR %0t: head_valid %b busy %b with %0d words held", $time, head_valid, busy,
                         expected.size());
                errors++;
            end
            if (u_dut.count + head_valid != expected.size()) begin
                $display("ERROR %0t: count %0d plus head against %0d words", $time, u_dut.count, expected.size());
                errors++;
            end
            if (head_pop) begin
                logic [10:0] want;
                want = expected.pop_front();
                read++;
                if (head_word !== want) begin
                    if (errors < 10) begin
                        $display("ERROR word %0d: got %h expected %h", read, head_word, want);
                    end
                    errors++;
                end
            end
            if (fifo_pop) begin
                expected.push_back(model_word(source.pop_front()));
                written++;
            end
        end
    end

    // STIMULUS
    int stream_beat = 0;

    function automatic logic [63:0] random_beat();
        logic [63:0] d;
        for (int i = 0; i < 8; i++) begin
            case ($urandom_range(3))
                0: d[8 * i +: 8] = 8'($urandom);
                1: d[8 * i +: 8] = threshold;
                2: d[8 * i +: 8] = threshold - 8'd1;
                default: d[8 * i +: 8] = 8'($urandom_range(1) ? 8'hff : 8'h00);
            endcase
        end
        return d;
    endfunction

    // Rows of random length, with sof, lost bits and threshold changes at random.
    task automatic add_words(int count);
        for (int k = 0; k < count; k++) begin
            logic [66:0] w;
            bit          start;
            start = (stream_beat == 0) || ($urandom_range(199) == 0);
            stream_beat = start ? 1 : (stream_beat + 1) % 512;
            w = {$urandom_range(15) == 0, start && ($urandom_range(3) == 0), start, random_beat()};
            source.push_back(w);
        end
    endtask

    task automatic wait_empty();
        int limit;
        limit = 0;
        while ((source.size() != 0 || expected.size() != 0) && limit < 100000) begin
            @(posedge clk);
            limit++;
        end
        repeat (2) @(posedge clk);
    endtask

    // Threshold changes at random rising edges, as register writes do.
    bit threshold_walk = 1'b0;

    always @(posedge clk) begin
        if (threshold_walk && $urandom_range(49) == 0) begin
            threshold <= 8'($urandom);
        end
    end

    task automatic check(string phase);
        $display("%s: %0d words written, %0d read, %0d errors", phase, written, read, errors);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        @(posedge clk);

        // Fall-through: one word at a time into an empty FIFO, seen in the head one cycle after its pop.
        source_gap = 0;
        pop_gap = 0;
        for (int k = 0; k < 20; k++) begin
            add_words(1);
            wait_empty();
        end
        check("fall-through");

        // Order under random gaps on both sides, with the threshold moving.
        threshold_walk = 1'b1;
        source_gap = 30;
        pop_gap = 30;
        add_words(3000);
        wait_empty();
        check("random order");

        // Full: the sink stops until the FIFO holds the head and GROUP_DEPTH words, and the source waits.
        pop_gap = 100;
        source_gap = 0;
        add_words(GROUP_DEPTH + 20);
        repeat (GROUP_DEPTH + 20) @(posedge clk);
        if (expected.size() != GROUP_DEPTH + 1 || !u_dut.full || fifo_pop) begin
            $display("ERROR full: %0d words held, full %b", expected.size(), u_dut.full);
            errors++;
        end
        pop_gap = 0;
        wait_empty();
        check("full");

        // Threshold latch while words are buffered: a row start that enters behind stored words of the row before
        // takes the new threshold, and the words already stored keep the old one.
        threshold_walk = 1'b0;
        threshold = 8'h40;
        pop_gap = 100;
        stream_beat = 0;
        add_words(6);
        repeat (10) @(posedge clk);
        threshold = 8'hc0;
        for (int k = 0; k < 6; k++) begin
            source.push_back({3'b000, {8{8'h80}}});
        end
        source.push_back({3'b001, {8{8'h80}}});
        for (int k = 0; k < 6; k++) begin
            source.push_back({3'b000, {8{8'hc0}}});
        end
        repeat (20) @(posedge clk);
        threshold = 8'h10;
        source.push_back({3'b000, {8{8'h20}}});
        repeat (4) @(posedge clk);
        // A shorter FIFO keeps some of these words in the pixel FIFO past the threshold writes, which the model
        // checks alone.
        if (GROUP_DEPTH >= 19) begin
            logic [7:0] lit [$];
            for (int k = 0; k < expected.size(); k++) begin
                lit.push_back(expected[k][7:0]);
            end
            // Six words of the first row, six lit at 0x40, the row start unlit at 0xc0, six lit at 0xc0 and the
            // last word unlit against the latched 0xc0 although THRESHOLD is 0x10.
            if (lit.size() != 20 || lit[6] != 8'hff || lit[12] != 8'h00 || lit[13] != 8'hff || lit[19] != 8'h00) begin
                $display("ERROR threshold latch: %p", lit);
                errors++;
            end
        end
        pop_gap = 0;
        wait_empty();
        check("threshold latch");

        // Reset with the FIFO full, and a word offered in the first cycle after the release.
        for (int trial = 0; trial < 8; trial++) begin
            int first_written;
            pop_gap = 100;
            source_gap = 0;
            add_words(GROUP_DEPTH + 8);
            repeat (GROUP_DEPTH + 4 + trial) @(posedge clk);
            if (!u_dut.full) begin
                $display("ERROR reset trial %0d: FIFO not full before the reset", trial);
                errors++;
            end
            #(1 + trial);
            rst_n = 1'b0;
            source.delete();
            expected.delete();
            model_threshold = 0;
            first_written = written;
            #1;
            if (head_valid || busy || u_dut.count != 0) begin
                $display("ERROR reset: head_valid %b busy %b count %0d", head_valid, busy, u_dut.count);
                errors++;
            end
            pop_gap = 0;
            stream_beat = 0;
            add_words(1 + trial * 20);
            repeat (2) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            @(posedge clk);
            #1;
            if (!head_valid || written != first_written + 1) begin
                $display("ERROR first cycle after the reset: head_valid %b", head_valid);
                errors++;
            end
            wait_empty();
        end
        check("reset full");

        // Sustained rate: one word a cycle through the FIFO.
        source_gap = 0;
        pop_gap = 0;
        begin
            int start_read;
            start_read = read;
            add_words(1000);
            repeat (1002) @(posedge clk);
            if (read - start_read != 1000) begin
                $display("ERROR rate: %0d words in 1002 cycles", read - start_read);
                errors++;
            end
        end
        wait_empty();
        check("rate");

        if (errors == 0) begin
            $display("PASS group_fifo_tb");
        end else begin
            $display("FAIL group_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #50ms;
        $display("FAIL group_fifo_tb: watchdog");
        $finish;
    end

endmodule
