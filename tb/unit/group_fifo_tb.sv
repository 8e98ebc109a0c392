// Unit testbench of group_fifo against a group queue and a word model of its storage.
`timescale 1ns/1ps

module group_fifo_tb #(
    parameter int GROUP_DEPTH = 51
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [7:0]  threshold = 8'h80;
    logic        fifo_valid;
    logic        fifo_pop;
    logic [66:0] fifo_data;
    logic        head_valid;
    logic        head_pair;
    logic        head_pop;
    logic        head_pop_two;
    logic        head_pop_four;
    logic [10:0] head_word;
    logic        head_second_lit;
    logic        head_four;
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
        .head_pair(head_pair),
        .head_pop(head_pop),
        .head_pop_two(head_pop_two),
        .head_pop_four(head_pop_four),
        .head_word(head_word),
        .head_second_lit(head_second_lit),
        .head_four(head_four),
        .busy(busy)
    );

    // SOURCE AND SINK
    // The pixel FIFO stand-in offers the next word of its queue, and the sink pops the head at random, two groups
    // at a time while the head holds a pair, and four while it holds four unlit groups. A directed step follows a
    // plan of arrivals and pops instead, one entry a cycle.
    logic [66:0] source [$];
    int          source_gap = 10;   // percent of cycles with the pixel FIFO empty
    int          pop_gap = 10;      // percent of cycles in which a valid head is not popped
    int          pair_percent = 50; // percent of pops of a pair that take both groups
    int          four_percent = 50; // percent of pops of four unlit groups that take all four
    bit          directed = 1'b0;
    bit          arrive_plan [$];
    int          pop_plan [$];      // 0 none, 1 one group, 2 both groups of a pair
    bit          source_on;
    bit          sink_on;
    int          sink_groups;

    // Inputs change at the falling edge, so that each rising edge samples settled values.
    always @(negedge clk) begin
        if (directed) begin
            source_on = (arrive_plan.size() != 0) ? arrive_plan.pop_front() : 1'b0;
            sink_groups = (pop_plan.size() != 0) ? pop_plan.pop_front() : 0;
        end else begin
            source_on = ($urandom_range(99) >= source_gap);
            sink_on = ($urandom_range(99) >= pop_gap);
            sink_groups = !sink_on ? 0 : ($urandom_range(99) < four_percent) ? 4
                        : ($urandom_range(99) < pair_percent) ? 2 : 1;
        end
        fifo_valid = source_on && (source.size() != 0);
        fifo_data = (source.size() != 0) ? source[0] : 67'bx;
        head_pop = (sink_groups != 0) && head_valid;
        head_pop_four = head_pop && (sink_groups == 4) && head_four;
        head_pop_two = head_pop && (sink_groups >= 2) && head_pair && !head_pop_four;
    end

    // MODELS
    // A word is thresholded when it leaves the pixel FIFO. A row start uses THRESHOLD and latches it for the
    // words after it. The group queue holds every group as run_cut must see it, and the word model follows the
    // storage rules: an unlit or fully lit group with no flag merges into the stored tail when that word is a run
    // word of its kind of fewer than 256 groups, and does not move to the head in the same cycle. In the same way
    // an unlit group makes a pair word with a partly lit group with no flag or a fully lit run word of one group,
    // and a fully lit group with a partly lit group with no flag whose pixel 7 is lit. Any other partly lit group with
    // no flag makes a double word with a stored word of one group with no flag, and the head shows a double word's
    // groups one at a time.
    logic [10:0] groups [$];
    logic [16:0] model_store [$];
    logic [11:0] model_head;
    bit          model_head_double = 1'b0;
    logic [7:0]  model_head_second;
    bit          model_head_valid = 1'b0;
    int          model_threshold = 0;
    int          written = 0;
    int          read = 0;
    int          pairs = 0;
    int          fours = 0;
    int          merges = 0;
    int          races = 0;          // merges refused because the tail moved to the head
    int          pair_words = 0;
    int          double_words = 0;
    int          splits = 0;             // double words that gave their second group to a pair word
    int          errors = 0;

    function automatic logic [11:0] model_word(logic [66:0] w);
        logic [11:0] m;
        int          level;
        if (w[64]) begin
            model_threshold = threshold;
        end
        level = w[64] ? threshold : model_threshold;
        m = {1'b0, w[66:64], 8'd0};
        for (int i = 0; i < 8; i++) begin
            m[i] = (w[8 * i +: 8] >= 8'(level));
        end
        m[11] = (m[10:0] == 11'd0);
        if (m[10:0] == 11'h0ff) begin
            m = 12'h900;
        end
        return m;
    endfunction

    // A group as run_cut sees it, with a run word shown as one of its groups and a pair word as its first.
    function automatic logic [10:0] shown(logic [11:0] w);
        return !w[11] ? w[10:0] : w[10] ? {3'd0, w[7:0]} : {3'd0, {8{w[8]}}};
    endfunction

    function automatic int word_groups(logic [16:0] w);
        return w[16] ? 2 : !w[11] ? 1 : w[10] ? 2 : int'(w[7:0]) + 1;
    endfunction

    // Whether the tail takes an incoming run word of one group.
    function automatic bit takes(logic [11:0] tail, logic [11:0] incoming);
        if (!incoming[11]) begin
            return 0;
        end
        if (tail[11]) begin
            return !tail[10] && ((tail[8] == incoming[8] && tail[7:0] != 8'hff)
                                 || (tail[8] && !incoming[8] && tail[7:0] == 8'd0));
        end
        return tail[10:8] == 3'd0 && (!incoming[8] || tail[7]);
    endfunction

    // Whether a word is one group with no flag, and its lit pixels.
    function automatic bit single(logic [11:0] w);
        return w[11] ? (!w[10] && w[7:0] == 8'd0) : (w[10:8] == 3'd0);
    endfunction

    function automatic logic [7:0] lit_of(logic [11:0] w);
        return w[11] ? {8{w[8]}} : w[7:0];
    endfunction

    task automatic error(string text);
        if (errors < 12) begin
            $display("ERROR %0t: %s", $time, text);
        end
        errors++;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            int          pops;
            bit          done;
            bit          load;
            logic [11:0] incoming;

            // Outputs against the word model
            if (fifo_pop !== (fifo_valid && (model_store.size() < GROUP_DEPTH))) begin
                error($sformatf("fifo_pop %b with %0d words stored, source valid %b", fifo_pop, model_store.size(),
                                fifo_valid));
            end
            if (head_valid !== model_head_valid || busy !== head_valid) begin
                error($sformatf("head_valid %b busy %b, model head %b", head_valid, busy, model_head_valid));
            end
            if (u_dut.count != model_store.size()) begin
                error($sformatf("count %0d against %0d words", u_dut.count, model_store.size()));
            end
            // The newest word waits in the tail register and the older ones in the slots from the read index.
            for (int k = 0; k < model_store.size(); k++) begin
                logic [16:0] stored;
                stored = (k == model_store.size() - 1) ? u_dut.tail
                                                       : u_dut.storage[(int'(u_dut.rd_index) + k) % (GROUP_DEPTH - 1)];
                if (stored !== model_store[k]) begin
                    error($sformatf("stored word %0d is %h, model %h", k, stored, model_store[k]));
                end
            end
            if (model_head_valid) begin
                if (head_word !== shown(model_head)
                    || head_pair !== (model_head[11] && (model_head[10] || model_head[7:0] != 8'd0))
                    || (head_pair && head_second_lit !== model_head[8])
                    || head_four !== (!model_head_double && model_head[11:10] == 2'b10 && !model_head[8]
                                      && model_head[7:0] >= 8'd3)) begin
                    error($sformatf("head %h pair %b second %b four %b, model head %h", head_word, head_pair,
                                    head_second_lit, head_four, model_head));
                end
            end else if (head_pair !== 1'b0 || head_four !== 1'b0) begin
                error("head_pair or head_four with no head");
            end

            // Groups in order
            // The second group of a pair repeats pixel 7 of the first.
            pops = !head_pop ? 0 : head_pop_four ? 4 : head_pop_two ? 2 : 1;
            for (int k = 0; k < pops; k++) begin
                logic [10:0] want;
                logic [10:0] seen;
                if (groups.size() == 0) begin
                    error("pop with no group held");
                    break;
                end
                want = groups.pop_front();
                read++;
                seen = (k == 0) ? head_word : {3'd0, {8{head_second_lit}}};
                if (seen !== want || (head_pop_two && k == 0 && head_word[10:8] != 3'd0)
                    || (head_pop_four && want !== 11'd0)) begin
                    error($sformatf("group %0d: got %h expected %h, pair %b four %b", read, seen, want, head_pop_two,
                                    head_pop_four));
                end
            end
            pairs += head_pop_two;
            fours += head_pop_four;

            // Word model step
            done = head_pop && model_head_valid && ((model_head_double ? 2 : word_groups(model_head)) <= pops);
            load = done && (model_store.size() != 0);
            if (head_pop && !done) begin
                if (model_head_double) begin
                    model_head = {4'd0, model_head_second};
                    model_head_double = 1'b0;
                end else if (model_head[10]) begin
                    model_head = {3'b100, model_head[8], 8'd0};
                end else begin
                    model_head[7:0] = model_head[7:0] - 8'(pops);
                end
            end
            if (done && !load) begin
                model_head_valid = 1'b0;
            end
            if (fifo_pop) begin
                incoming = model_word(source.pop_front());
                groups.push_back(shown(incoming));
                written++;
                if (model_store.size() == 0 && (!model_head_valid || done)) begin
                    model_head = incoming;
                    model_head_double = 1'b0;
                    model_head_valid = 1'b1;
                end else if (model_store.size() != 0 && !model_store[$][16]
                             && (takes(model_store[$][11:0], incoming)
                                 || (single(model_store[$][11:0]) && single(incoming) && !incoming[11]))) begin
                    if (load && model_store.size() == 1) begin
                        races++;
                        model_store.push_back(incoming);
                    end else if (!takes(model_store[$][11:0], incoming)) begin
                        merges++;
                        double_words++;
                        model_store[$] = {1'b1, lit_of(incoming), lit_of(model_store[$][11:0])};
                    end else if (model_store[$][11] && model_store[$][8] == incoming[8]) begin
                        merges++;
                        model_store[$][7:0] = model_store[$][7:0] + 8'd1;
                    end else begin
                        merges++;
                        pair_words++;
                        model_store[$] = {5'd0, 3'b110, incoming[8], model_store[$][11] ? 8'hff : model_store[$][7:0]};
                    end
                end else if (model_store.size() != 0 && model_store[$][16] && incoming[11]
                             && (!incoming[8] || model_store[$][15])
                             && !(load && model_store.size() == 1)) begin
                    // The double word's second group makes a pair word with the group, and its first stays alone.
                    splits++;
                    model_store.push_back({5'd0, 3'b110, incoming[8], model_store[$][15:8]});
                    model_store[model_store.size() - 2] = (model_store[model_store.size() - 2][7:0] == 8'h00
                                                           || model_store[model_store.size() - 2][7:0] == 8'hff)
                        ? {5'd0, 3'b100, model_store[model_store.size() - 2][0], 8'd0}
                        : {9'd0, model_store[model_store.size() - 2][7:0]};
                end else begin
                    model_store.push_back({5'd0, incoming});
                end
            end
            if (load) begin
                logic [16:0] next;
                next = model_store.pop_front();
                model_head = next[16] ? {4'd0, next[7:0]} : next[11:0];
                model_head_double = next[16];
                model_head_second = next[15:8];
                model_head_valid = 1'b1;
            end
        end
    end

    // STIMULUS
    localparam logic [63:0] PART_LOW = 64'h0000_0000_ffff_ffff;    // pixels 0 to 3 lit
    localparam logic [63:0] PART_HIGH = 64'hffff_ffff_0000_0000;   // pixels 4 to 7 lit
    localparam logic [63:0] PIXEL_SEVEN = 64'hff00_0000_0000_0000;

    int stream_beat = 0;
    int dark_percent = 50;
    int bright_percent = 15;

    function automatic logic [63:0] random_beat();
        logic [63:0] d;
        if ($urandom_range(99) < dark_percent) begin
            return 64'd0;
        end
        if ($urandom_range(99) < bright_percent) begin
            return {64{1'b1}};
        end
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

    task automatic add_word(bit lost, bit sof, bit start, logic [63:0] d);
        source.push_back({lost, sof, start, d});
    endtask

    task automatic wait_empty();
        int limit;
        limit = 0;
        while ((source.size() != 0 || groups.size() != 0) && limit < 100000) begin
            @(posedge clk);
            limit++;
        end
        repeat (2) @(posedge clk);
        if (groups.size() != 0 || head_valid) begin
            error($sformatf("%0d groups not drained", groups.size()));
        end
    endtask

    // Threshold changes at random rising edges, as register writes do.
    bit threshold_walk = 1'b0;

    always @(posedge clk) begin
        if (threshold_walk && $urandom_range(49) == 0) begin
            threshold <= 8'($urandom_range(1, 255));
        end
    end

    task automatic check(string phase);
        $display("%s: %0d groups written, %0d read, %0d pairs, %0d fours, %0d merges (%0d pair words, %0d double words, %0d split), %0d merges refused at a load, %0d errors",
                 phase, written, read, pairs, fours, merges, pair_words, double_words, splits, races, errors);
    endtask

    task automatic expect_words(string name, int want_count, int want_groups [$]);
        if (model_store.size() != want_count || u_dut.count != want_count) begin
            error($sformatf("%s: %0d words stored, model %0d, expected %0d", name, u_dut.count, model_store.size(),
                            want_count));
        end
        foreach (want_groups[k]) begin
            if (k < model_store.size() && word_groups(model_store[k]) != want_groups[k]) begin
                error($sformatf("%s: word %0d holds %0d groups, expected %0d", name, k, word_groups(model_store[k]),
                                want_groups[k]));
            end
        end
    endtask

    // MERGE AGAINST A LOAD
    // The only stored word is a run word, and unlit groups arrive every period cycles while the head's last
    // group is taken at the given offset, so that the move of that word into the head meets an arrival at
    // every alignment. head_kind 0 is a lit group in the head, 1 a run word of one group, 2 and 3 a run word of
    // three groups taken as two and one or as one and two. With head_kind 4 the only stored word is a partly lit
    // group whose pixel 7 is unlit, which the first unlit group makes a pair word.
    task automatic merge_race(int head_kind, int period, int offset);
        int last_pops [$];
        directed = 1'b1;
        arrive_plan.delete();
        pop_plan.delete();
        source.delete();
        case (head_kind)
            0: begin
                add_word(1'b0, 1'b0, 1'b0, 64'hff);
                repeat (2) add_word(1'b0, 1'b0, 1'b0, 64'd0);
                repeat (3) arrive_plan.push_back(1'b1);
                repeat (3) pop_plan.push_back(0);
                last_pops = '{1};
            end
            1: begin
                repeat (3) add_word(1'b0, 1'b0, 1'b0, 64'd0);
                repeat (3) arrive_plan.push_back(1'b1);
                repeat (3) pop_plan.push_back(0);
                last_pops = '{1};
            end
            4: begin
                add_word(1'b0, 1'b0, 1'b0, 64'hff);
                add_word(1'b0, 1'b0, 1'b0, PART_LOW);
                repeat (2) arrive_plan.push_back(1'b1);
                repeat (2) pop_plan.push_back(0);
                last_pops = '{1};
            end
            default: begin
                add_word(1'b0, 1'b0, 1'b0, 64'hff);
                repeat (3) add_word(1'b0, 1'b0, 1'b0, 64'd0);
                repeat (4) arrive_plan.push_back(1'b1);
                repeat (4) pop_plan.push_back(0);
                pop_plan.push_back(1);
                arrive_plan.push_back(1'b0);
                repeat (2) add_word(1'b0, 1'b0, 1'b0, 64'd0);
                repeat (2) arrive_plan.push_back(1'b1);
                repeat (2) pop_plan.push_back(0);
                last_pops = (head_kind == 2) ? '{2, 1} : '{1, 2};
            end
        endcase
        repeat (8) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        for (int c = 0; c < 8 * period + 8; c++) begin
            arrive_plan.push_back((c % period) == 0 && c < 8 * period);
            pop_plan.push_back(0);
        end
        pop_plan[pop_plan.size() - 8 * period - 8 + offset] = last_pops[$];
        if (last_pops.size() == 2) begin
            pop_plan[pop_plan.size() - 8 * period - 8 + offset - 1] = last_pops[0];
        end
        while (arrive_plan.size() != 0 || pop_plan.size() != 0) @(posedge clk);
        directed = 1'b0;
        pop_gap = 0;
        wait_empty();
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

        // Order under random gaps on both sides, with the threshold moving and pairs taken at random.
        threshold_walk = 1'b1;
        source_gap = 30;
        pop_gap = 30;
        add_words(3000);
        wait_empty();
        dark_percent = 90;
        source_gap = 5;
        pop_gap = 60;
        add_words(6000);
        wait_empty();
        dark_percent = 50;
        check("random order");

        // Full: the sink stops until the FIFO holds the head and GROUP_DEPTH words, and the source waits. Row starts
        // keep a word each.
        threshold_walk = 1'b0;
        threshold = 8'h80;
        pop_gap = 100;
        source_gap = 0;
        for (int k = 0; k < GROUP_DEPTH + 20; k++) begin
            add_word(1'b0, 1'b0, 1'b1, (k % 2 == 0) ? 64'hff : PIXEL_SEVEN);
        end
        repeat (GROUP_DEPTH + 20) @(posedge clk);
        if (model_store.size() != GROUP_DEPTH || !u_dut.full || fifo_pop) begin
            error($sformatf("full: %0d words stored, full %b", model_store.size(), u_dut.full));
        end
        pop_gap = 0;
        wait_empty();
        check("full");

        // Count 256: a lit group in the head, then 600 unlit groups make words of 256, 256 and 88 groups. A row
        // start, a lost mark and a sof that follow a run word each start a word, and so does the unlit group after
        // them.
        pop_gap = 100;
        add_word(1'b0, 1'b0, 1'b0, 64'hff);
        repeat (600) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b1, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b1, 1'b0, 1'b0, 64'd0);
        repeat (2) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b1, 1'b1, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        repeat (620) @(posedge clk);
        if (GROUP_DEPTH >= 9) expect_words("count 256", 9, '{256, 256, 88, 1, 1, 1, 2, 1, 1});
        if (model_store.size() == 9 && (model_store[3] != 12'h100 || model_store[5] != 12'h400
                                        || model_store[7] != 12'h300)) begin
            error($sformatf("flagged words %h %h %h", model_store[3], model_store[5], model_store[7]));
        end
        // Countdown by one and two: the sink takes the 256-group words in pairs, then in ones.
        pop_gap = 0;
        pair_percent = 100;
        repeat (140) @(posedge clk);
        pair_percent = 0;
        repeat (100) @(posedge clk);
        pair_percent = 50;
        wait_empty();
        check("count 256");

        // The same with fully lit groups: a partly lit group in the head, then 600 fully lit groups, which make
        // words of 256, 256 and 88, and an unlit group, a word of its own, then a fully lit one and an unlit one,
        // which make a pair word.
        pop_gap = 100;
        add_word(1'b0, 1'b0, 1'b0, 64'hff);
        repeat (600) add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b1, {64{1'b1}});
        repeat (620) @(posedge clk);
        if (GROUP_DEPTH >= 6) expect_words("count 256 lit", 6, '{256, 256, 88, 1, 2, 1});
        if (model_store.size() == 6 && (model_store[0] != 17'h009ff || model_store[3] != 17'h00800
                                        || model_store[4] != 17'h00cff || model_store[5] != 17'h001ff)) begin
            error($sformatf("lit run words %h %h %h %h", model_store[0], model_store[3], model_store[4],
                            model_store[5]));
        end
        pop_gap = 0;
        pair_percent = 100;
        repeat (140) @(posedge clk);
        pair_percent = 50;
        wait_empty();
        check("count 256 lit");

        // Pair words: a partly lit group with no flag takes an unlit group, or a fully lit one behind its lit pixel 7,
        // and a fully lit run word of one group takes an unlit group. A partly lit group with no flag makes a double
        // word with an unlit or fully lit word of one group before it. A row start, a lost mark, a fully lit group
        // after an unlit pixel 7, a pair word and a double word are not taken into.
        pop_gap = 100;
        add_word(1'b0, 1'b0, 1'b0, 64'hff);
        add_word(1'b0, 1'b0, 1'b0, PART_LOW);
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, PART_HIGH);
        add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        add_word(1'b0, 1'b0, 1'b0, PART_HIGH);
        repeat (3) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b1, PART_LOW);
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, PART_LOW);
        add_word(1'b1, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, PART_LOW);
        add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        add_word(1'b0, 1'b0, 1'b0, PART_LOW);
        add_word(1'b0, 1'b0, 1'b0, PART_LOW);
        repeat (2) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        repeat (2) add_word(1'b0, 1'b0, 1'b0, 64'd0);
        repeat (2) add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
        add_word(1'b0, 1'b0, 1'b0, 64'd0);
        repeat (40) @(posedge clk);
        if (GROUP_DEPTH >= 15) begin
            logic [16:0] want [15];
            want = '{17'h00c0f, 17'h00df0, 17'h00cf0, 17'h00801, 17'h0010f, 17'h10f00, 17'h00400, 17'h0000f, 17'h10fff,
                     17'h00c0f, 17'h00800, 17'h00cff, 17'h00800, 17'h00901, 17'h00800};
            expect_words("pair words", 15, '{2, 2, 2, 2, 1, 2, 1, 1, 2, 2, 1, 2, 1, 2, 1});
            foreach (want[k]) begin
                if (k < model_store.size() && model_store[k] != want[k]) begin
                    error($sformatf("pair words: word %0d is %h, expected %h", k, model_store[k], want[k]));
                end
            end
        end
        // Pair words taken whole and one group at a time.
        pop_gap = 0;
        pair_percent = 0;
        repeat (4) @(posedge clk);
        pair_percent = 100;
        repeat (4) @(posedge clk);
        pair_percent = 50;
        wait_empty();
        check("pair words");

        // Lit rows behind a dense stretch: groups partly lit, fully lit, partly lit and unlit in turn, then unlit
        // and fully lit in turn. After 100 cycles with no pop the words are taken two groups a cycle while a group
        // arrives every cycle, so the backlog drains and 1,000 groups are read within 1,010 cycles.
        begin
            int start_read;
            pop_gap = 100;
            source_gap = 0;
            pair_percent = 100;
            start_read = read;
            for (int k = 0; k < 1000; k++) begin
                add_word(1'b0, 1'b0, 1'b0, (k >= 500) ? ((k % 2 == 1) ? {64{1'b1}} : 64'd0)
                                           : (k % 4 == 0) ? PART_HIGH : (k % 4 == 1) ? {64{1'b1}}
                                           : (k % 4 == 2) ? PART_LOW : 64'd0);
            end
            repeat (100) @(posedge clk);
            pop_gap = 0;
            repeat (910) @(posedge clk);
            if (GROUP_DEPTH >= 64 && (read - start_read != 1000 || groups.size() != 0)) begin
                error($sformatf("behind a stretch: %0d groups in 1010 cycles", read - start_read));
            end
            pair_percent = 50;
            wait_empty();
        end
        check("behind a stretch");

        // Merge against the move of the only stored word into the head.
        for (int head_kind = 0; head_kind < 5; head_kind++) begin
            for (int period = 1; period <= 3; period++) begin
                for (int offset = 0; offset < 6; offset++) begin
                    merge_race(head_kind, period, offset);
                end
            end
        end
        check("merge against load");
        if (races == 0 && GROUP_DEPTH > 1) begin
            error("no merge met a load");
        end

        // Threshold latch while words are buffered: a row start that enters behind stored words of the row before
        // takes the new threshold, and the words already stored keep the old one.
        threshold = 8'h40;
        pop_gap = 100;
        stream_beat = 0;
        for (int k = 0; k < 6; k++) begin
            add_word(1'b0, 1'b0, k == 0, {8{8'h50}});
        end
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
            foreach (groups[k]) begin
                lit.push_back(groups[k][7:0]);
            end
            // Six words of the first row, six lit at 0x40, the row start unlit at 0xc0, six lit at 0xc0 and the
            // last word unlit against the latched 0xc0 although THRESHOLD is 0x10.
            if (lit.size() != 20 || lit[6] != 8'hff || lit[12] != 8'h00 || lit[13] != 8'hff || lit[19] != 8'h00) begin
                error($sformatf("threshold latch: %p", lit));
            end
        end
        pop_gap = 0;
        wait_empty();
        check("threshold latch");

        // Reset with the FIFO full of words, run words among them, with merges and countdowns in progress, and a
        // word offered in the first cycle after the release.
        for (int trial = 0; trial < 16; trial++) begin
            int first_written;
            dark_percent = (trial % 2 == 0) ? 90 : 30;
            pop_gap = (trial % 4 < 2) ? 100 : 20;
            source_gap = 0;
            add_words(GROUP_DEPTH * 8);
            repeat (2 * GROUP_DEPTH + 8 + trial) @(posedge clk);
            if (trial % 4 < 2 && (trial % 2 == 1) && !u_dut.full) begin
                error($sformatf("reset trial %0d: FIFO not full before the reset", trial));
            end
            // A single stored word is full at once and takes no merge.
            if (trial % 2 == 0 && GROUP_DEPTH > 1) begin
                bit run_held;
                run_held = model_head_valid && model_head[11];
                foreach (model_store[k]) begin
                    run_held |= model_store[k][11];
                end
                if (!run_held) begin
                    error($sformatf("reset trial %0d: no run word held", trial));
                end
            end
            #(1 + trial % 8);
            rst_n = 1'b0;
            source.delete();
            groups.delete();
            model_store.delete();
            model_head_valid = 1'b0;
            model_threshold = 0;
            first_written = written;
            #1;
            if (head_valid || head_pair || busy || u_dut.count != 0) begin
                error($sformatf("reset: head_valid %b head_pair %b busy %b count %0d", head_valid, head_pair, busy,
                                u_dut.count));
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
                error($sformatf("first cycle after the reset: head_valid %b", head_valid));
            end
            wait_empty();
        end
        dark_percent = 50;
        check("reset");

        // Sustained rate: one lit group a cycle through the FIFO, and unlit groups taken two a cycle.
        source_gap = 0;
        pop_gap = 0;
        pair_percent = 0;
        begin
            int start_read;
            start_read = read;
            for (int k = 0; k < 1000; k++) begin
                add_word(1'b0, 1'b0, 1'b0, 64'hff);
            end
            repeat (1002) @(posedge clk);
            if (read - start_read != 1000) begin
                error($sformatf("rate: %0d groups in 1002 cycles", read - start_read));
            end
            wait_empty();
            pair_percent = 100;
            start_read = read;
            for (int k = 0; k < 1000; k++) begin
                add_word(1'b0, 1'b0, 1'b0, 64'd0);
            end
            repeat (1002) @(posedge clk);
            if (read - start_read != 1000 || groups.size() != 0) begin
                error($sformatf("rate of pairs: %0d groups in 1002 cycles", read - start_read));
            end
            wait_empty();
            start_read = read;
            for (int k = 0; k < 1000; k++) begin
                add_word(1'b0, 1'b0, 1'b0, {64{1'b1}});
            end
            repeat (1002) @(posedge clk);
            if (read - start_read != 1000 || groups.size() != 0) begin
                error($sformatf("rate of lit pairs: %0d groups in 1002 cycles", read - start_read));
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
