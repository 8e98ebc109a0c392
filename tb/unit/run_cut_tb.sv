// Unit testbench of run_cut against a row-level model of the pixel path.
`timescale 1ns/1ps

module run_cut_tb #(
    parameter int QUEUE_DEPTH = 8,
    parameter bit EXACT_ROOM = 1'b1,
    parameter bit PAIR_TAKE = 1'b1,
    parameter bit FOUR_TAKE = 1'b1
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reload;
    logic        band_active = 1'b0;
    logic        group_valid;
    logic        group_pair;
    logic        group_second_lit;
    logic        group_pop;
    logic        group_pop_two;
    logic        group_four;
    logic        group_pop_four;
    logic [10:0] group_word;
    logic        map_valid;
    logic        map_two;
    logic        map_four;
    logic        map_next_flat;
    logic        map_ready;
    logic        map_pop_two;
    logic        map_pop_four;
    logic [71:0] map_data;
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
    logic        row_done;         // the row's last take
    logic        reload_clear;
    logic        err_fifo_overflow;
    logic        err_row_length;
    logic        err_late_band;
    logic        busy;

    always #4 clk = ~clk;

    run_cut #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .EXACT_ROOM(EXACT_ROOM),
        .PAIR_TAKE(PAIR_TAKE),
        .FOUR_TAKE(FOUR_TAKE)
    ) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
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
        .scan_valid(),
        .scan_x(),
        .reload_clear(reload_clear),
        .err_fifo_overflow(err_fifo_overflow),
        .err_row_length(err_row_length),
        .err_late_band(err_late_band),
        .busy(busy)
    );

    assign row_done = u_dut.last_take;

    // RELOAD REGISTER AS IN REGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload <= 1'b1;
        end else if (err_late_band) begin
            reload <= 1'b1;
        end else if (reload_clear) begin
            reload <= 1'b0;
        end
    end

    // STIMULUS QUEUES
    // Words arrive thresholded as the group FIFO writes them: a row start against the threshold of the
    // moment, which it latches for the words after it.
    logic [10:0] words [$];
    logic [71:0] maps [$];
    int          thr_at_word [int];   // threshold written just before this word index is thresholded
    int          thr_now = 8'h80;
    int          thr_row = 0;
    int          word_index = 0;
    int          map_index = 0;
    int          fifo_gap = 10;       // percent of cycles with the FIFO empty
    int          map_gap = 10;
    int          ready_gap = 10;
    int          pair_gap = 30;       // percent of cycles in which two groups ahead are not shown as a pair
    int          flat_gap = 20;       // percent of cycles in which a flat second map word is not shown as flat
    int          four_gap = 30;       // percent of cycles in which four unlit groups ahead are not shown as such
    bit          one_aperture = 0;    // map rows of a single aperture, every word flat
    int          map_ahead = 0;       // map words shown beyond the one being read, or 0 for all

    logic fifo_on;
    logic map_on;
    logic pair_on;
    logic four_on;
    int   map_shown;

    // A map word is flat when all its pixels carry the last pixel of the word before, as for a group with no
    // crossing. span_fill may leave the flag off, never set it wrongly.
    function automatic bit flat_word(int k);
        if (k < 1 || k >= maps.size()) begin
            return 0;
        end
        for (int i = 0; i < 8; i++) begin
            if (maps[k][9 * i +: 9] != maps[k - 1][71:63]) begin
                return 0;
            end
        end
        return 1;
    endfunction

    logic flat_on;

    // Sources are sampled at the falling edge, because a continuous assignment does not follow
    // a queue that grows. Two groups with no flag ahead, the second unlit or fully lit behind a lit pixel 7, stand
    // for a run word or a pair word, which the group FIFO shows as a pair.
    function automatic bit pair_ahead(int k);
        logic [10:0] first;
        logic [10:0] second;
        if (k + 1 >= words.size()) begin
            return 0;
        end
        first = words[k];
        second = words[k + 1];
        return (first[10:8] == 3'd0) && ((second == 11'h000) || (second == 11'h0ff && first[7]));
    endfunction

    // Four unlit groups with no flag ahead stand for an unlit run word, which the group FIFO shows as four.
    function automatic bit four_ahead(int k);
        if (k + 3 >= words.size()) begin
            return 0;
        end
        return (words[k] == 11'h000) && (words[k + 1] == 11'h000) && (words[k + 2] == 11'h000)
            && (words[k + 3] == 11'h000);
    endfunction

    always @(negedge clk) begin
        map_shown = (map_ahead == 0) ? maps.size() : ((map_index + map_ahead < maps.size()) ? map_index + map_ahead
                                                                                            : maps.size());
        group_valid = (word_index < words.size()) && fifo_on;
        group_word = (word_index < words.size()) ? words[word_index] : 11'bx;
        group_pair = group_valid && pair_on && pair_ahead(word_index);
        group_four = group_valid && four_on && four_ahead(word_index);
        group_second_lit = (word_index + 1 < words.size()) ? words[word_index + 1][0] : 1'bx;
        map_valid = (map_index < map_shown) && map_on;
        map_two = (map_index + 1 < map_shown) && map_on;
        map_four = (map_index + 3 < map_shown) && map_on;
        map_data = (map_index < maps.size()) ? maps[map_index] : 72'bx;
        map_next_flat = map_two && flat_on && flat_word(map_index + 1);
    end

    int pairs = 0;
    int fours = 0;
    int lit_pairs = 0;           // pairs whose second group is lit
    int lit_pairs_extra = 0;     // lit pairs whose second group has an aperture
    int part_pairs = 0;          // pairs whose first group is partly lit
    int pairs_at_row_end = 0;    // pairs of beats 510 and 511
    int group_errors = 0;
    int row_end_take [$];        // each row's last take: 0 alone, 1 an unlit pair, 2 a pair with a run, 3 four

    always_ff @(posedge clk) begin
        fifo_on <= ($urandom_range(99) >= fifo_gap);
        map_on <= ($urandom_range(99) >= map_gap);
        pair_on <= ($urandom_range(99) >= pair_gap);
        four_on <= ($urandom_range(99) >= four_gap);
        flat_on <= ($urandom_range(99) >= flat_gap);
        run_ready <= ($urandom_range(99) >= ready_gap);
        if (group_pop) begin
            word_index <= word_index + (group_pop_four ? 4 : group_pop_two ? 2 : 1);
        end
        if (map_valid && map_ready) begin
            map_index <= map_index + (map_pop_four ? 4 : map_pop_two ? 2 : 1);
        end
        if (group_pop_two) begin
            pairs <= pairs + 1;
            pairs_at_row_end <= pairs_at_row_end + (u_dut.beat == 9'd510);
            lit_pairs <= lit_pairs + group_second_lit;
            lit_pairs_extra <= lit_pairs_extra + (group_second_lit && map_data[71:63] != 9'd0);
            part_pairs <= part_pairs + !(group_word[7:0] inside {8'h00, 8'hff});
        end
        fours <= fours + group_pop_four;
        if (row_done) begin
            row_end_take.push_back(group_pop_four ? 3 : !group_pop_two ? 0 : (group_word[7:0] == 8'd0) ? 1 : 2);
        end
        // Four groups are taken only from four unlit groups with four map words there, and never with a pair.
        if ((group_pop_four && !(group_pop && group_four)) || (map_pop_four && !(map_ready && map_four))
            || (group_pop_four !== map_pop_four) || (!FOUR_TAKE && group_pop_four) || (group_pop_four && group_pop_two)) begin
            $display("ERROR %0t: four pop %b with four %b, map pop four %b with four words %b", $time, group_pop_four,
                     group_four, map_pop_four, map_four);
            group_errors <= group_errors + 1;
        end
        // A pair takes two groups of one word and two map words, and only when both are there, and a lit second
        // group only with a flat second map word.
        if ((group_pop_two && !(group_pop && group_pair)) || (map_pop_two && !(map_ready && map_two))
            || (group_pop_two !== map_pop_two) || (!PAIR_TAKE && group_pop_two)
            || (group_pop_two && group_second_lit && !map_next_flat)) begin
            $display("ERROR %0t: pair pop %b with pair %b, map pop two %b with two words %b", $time, group_pop_two,
                     group_pair, map_pop_two, map_two);
            group_errors <= group_errors + 1;
        end
    end

    // MODEL
    typedef struct packed {
        logic        eol;
        logic        sof;
        logic [15:0] y;
        logic [11:0] first;
        logic [11:0] last;
        logic [23:0] xsum;
        logic [27:0] ysum;
        logic [12:0] overlap;
        logic [8:0]  ap1;
        logic [8:0]  ap2;
        logic        third;
        logic        unlit_end;   // the row's last group is unlit, and the entry names the take that holds it
    } entry_t;

    entry_t expected [$];
    int     want_row_done = 0;
    int     want_row_length = 0;
    int     want_overflow = 0;
    int     want_late_band = 0;
    int     want_reload_clear = 0;
    int     model_map_rows = 0;       // rows finished by the model
    int     rows_started = 0;
    bit     m_reload = 1;
    bit     m_active = 0;
    bit     m_extra = 0;
    bit     m_sof;
    int     m_y;
    bit     m_lit [4096];
    int     m_beats;
    int     m_map [$][4096];

    function automatic void model_emit_row();
        int x;
        x = 0;
        while (x < 4096) begin
            if (m_lit[x]) begin
                entry_t e;
                int     set [$];
                e.eol = 0;
                e.sof = m_sof;
                e.y = m_y;
                e.first = x;
                e.xsum = 0;
                e.overlap = 0;
                while (x < 4096 && m_lit[x]) begin
                    int ap;
                    bit seen;
                    ap = m_map[model_map_rows][x];
                    e.xsum = e.xsum + 24'(x);
                    if (ap != 0) begin
                        e.overlap = e.overlap + 13'd1;
                        seen = 0;
                        foreach (set[k]) begin
                            if (set[k] == ap) begin
                                seen = 1;
                            end
                        end
                        if (!seen) begin
                            set.push_back(ap);
                        end
                    end
                    x++;
                end
                e.last = x - 1;
                e.ysum = 28'(m_y * (x - e.first));
                set.sort();
                e.ap1 = (set.size() > 0) ? set[0] : 0;
                e.ap2 = (set.size() > 1) ? set[1] : 0;
                e.third = (set.size() > 2);
                expected.push_back(e);
            end else begin
                x++;
            end
        end
        begin
            entry_t e;
            e = '0;
            e.eol = 1;
            e.unlit_end = 1;
            for (int i = 4088; i < 4096; i++) begin
                e.unlit_end &= !m_lit[i];
            end
            e.sof = m_sof;
            e.y = m_y;
            expected.push_back(e);
        end
        model_map_rows++;
        want_row_done++;
    endfunction

    // Random expected map row from aperture spans, with webs and single-pixel apertures.
    function automatic void make_map_row();
        int row [4096];
        int x;
        x = 0;
        while (x < 4096) begin
            int len;
            int ap;
            len = one_aperture ? 4096 : $urandom_range(1, ($urandom_range(3) == 0) ? 3 : 60);
            ap = ($urandom_range(2) == 0) ? 0 : $urandom_range(1, 20);
            if ($urandom_range(9) == 0) begin
                ap = $urandom_range(1, 511);
            end
            for (int i = 0; i < len && x < 4096; i++) begin
                row[x] = ap;
                x++;
            end
        end
        m_map.push_back(row);
        for (int g = 0; g < 512; g++) begin
            logic [71:0] w;
            for (int i = 0; i < 8; i++) begin
                w[9 * i +: 9] = 9'(row[8 * g + i]);
            end
            maps.push_back(w);
        end
    endfunction

    // Three runs, then an open group and two groups of four runs at the row end. With the run output
    // stalled the three runs fill the output stages and the open record finds the queue empty. A group
    // is written once the group after it is taken, but the last group of a row at once, so the row end
    // writes nine records behind the stalled output.
    function automatic bit queue_pattern(int g, int i);
        case (g)
            500: return (i == 0) || (i == 2) || (i == 4);
            509: return (i == 7);
            510, 511: return (i % 2) == 0;
            default: return 0;
        endcase
    endfunction

    // Runs that end on pixel 7 of a group followed by unlit groups: a lone pixel 7, a whole group, a run from the
    // group before, and pixels 0 and 7 of one group.
    function automatic bit seven_pattern(int g, int i);
        case (g % 12)
            0: return i == 7;
            3: return 1;
            6: return i >= 6;
            7: return 1;
            10: return (i == 0) || (i == 7);
            default: return 0;
        endcase
    endfunction

    // Records for the queue and the three output stages exactly, the last in group 4 or 6, so that it and the
    // unlit groups after it are taken as pairs up to beats 510 and 511.
    function automatic bit full_pattern(int g, int i);
        if (g >= 1 && g <= QUEUE_DEPTH / 4) begin
            return (i % 2) == 0;
        end
        return ((g == QUEUE_DEPTH / 4 + 1) && (i == 0 || i == 2)) || ((g == QUEUE_DEPTH / 4 + 2) && (i == 0));
    endfunction

    // Stretches of fully lit groups, after a group whose pixel 7 is unlit (groups 4 to 9 of 16) or lit (groups 12
    // to 15 after the lit pixels 4 to 7 of group 11).
    function automatic bit stretch_pattern(int g, int i);
        case (g % 16)
            3: return i < 4;
            4, 5, 6, 7, 8, 9, 12, 13, 14, 15: return 1;
            11: return i >= 4;
            default: return 0;
        endcase
    endfunction

    // Lit rows behind a dense stretch: 16-pixel runs at a 32-pixel pitch from pixel 4 of a group, so the groups are
    // in turn partly lit, fully lit, partly lit and unlit.
    function automatic bit behind_pattern(int g, int i);
        case (g % 4)
            0: return i >= 4;
            1: return 1;
            2: return i < 4;
            default: return 0;
        endcase
    endfunction

    // Random groups, each odd one most often a repeat of pixel 7 of the group before.
    bit repeat_seven = 0;

    function automatic logic [63:0] repeat_beat(int g);
        logic [63:0] d;
        bit          copy;
        copy = (g % 2 == 1) && ($urandom_range(3) != 0);
        for (int i = 0; i < 8; i++) begin
            d[8 * i +: 8] = (copy ? repeat_seven : $urandom_range(1)) ? 8'hff : 8'h00;
        end
        repeat_seven = d[63];
        return d;
    endfunction

    function automatic logic [63:0] make_beat(int kind, int g);
        logic [63:0] d;
        if (kind == 12) begin
            return repeat_beat(g);
        end
        for (int i = 0; i < 8; i++) begin
            case (kind)
                0: d[8 * i +: 8] = 8'($urandom);
                1: d[8 * i +: 8] = ((i % 2) == 0) ? 8'hff : 8'h00;
                2: d[8 * i +: 8] = ((i % 2) == 1) ? 8'hff : 8'h00;
                3: d[8 * i +: 8] = (((8 * g + i) / 37) % 3 != 0) ? 8'hf0 : 8'h10;
                4: d[8 * i +: 8] = 8'hff;
                6: d[8 * i +: 8] = queue_pattern(g, i) ? 8'hff : 8'h00;
                7: d[8 * i +: 8] = ((g < QUEUE_DEPTH / 4) && ((i % 2) == 0)) ? 8'hff : 8'h00;
                8: d[8 * i +: 8] = seven_pattern(g, i) ? 8'hff : 8'h00;
                9: d[8 * i +: 8] = full_pattern(g, i) ? 8'hff : 8'h00;
                10: d[8 * i +: 8] = stretch_pattern(g, i) ? 8'hff : 8'h00;
                11: d[8 * i +: 8] = behind_pattern(g, i) ? 8'hff : 8'h00;
                default: d[8 * i +: 8] = 8'h00;
            endcase
        end
        return d;
    endfunction

    // Model of one group word taken by the core.
    function automatic void model_word(logic [10:0] w, bit band);
        bit start;
        bit sof;
        start = w[8];
        sof = w[9];
        if (w[10]) begin
            want_overflow++;
        end
        if (m_active && start) begin
            want_row_length++;
            for (int x = 8 * m_beats; x < 4096; x++) begin
                m_lit[x] = 0;
            end
            model_emit_row();
            m_active = 0;
        end
        if (!m_active) begin
            if (m_reload) begin
                if (sof && band) begin
                    m_reload = 0;
                    want_reload_clear++;
                    m_active = 1;
                    m_sof = 1;
                    m_y = 0;
                end
            end else if (start) begin
                if (!band) begin
                    want_late_band++;
                    m_reload = 1;
                end else begin
                    m_active = 1;
                    m_sof = sof;
                    m_y = sof ? 0 : ((m_y + 1) % 65536);
                end
            end else if (!m_extra) begin
                want_row_length++;
                m_extra = 1;
            end
            if (m_active) begin
                m_extra = 0;
                m_beats = 0;
                rows_started++;
                make_map_row();
            end else begin
                return;
            end
        end
        for (int i = 0; i < 8; i++) begin
            m_lit[8 * m_beats + i] = w[i];
        end
        m_beats++;
        if (m_beats == 512) begin
            model_emit_row();
            m_active = 0;
        end
    endfunction

    // Adds a row of beats to the stream and to the model.
    int stream_index = 0;

    task automatic add_row(int beats, int kind, bit sof, bit band, int lost_at = -1);
        for (int g = 0; g < beats; g++) begin
            logic [10:0] w;
            logic [63:0] d;
            int          thr;
            d = make_beat(kind, g);
            if (thr_at_word.exists(stream_index)) begin
                thr_now = thr_at_word[stream_index];
            end
            if (g == 0) begin
                thr_row = thr_now;
            end
            thr = (g == 0) ? thr_now : thr_row;
            w = {1'b0, sof && (g == 0), g == 0, 8'd0};
            for (int i = 0; i < 8; i++) begin
                w[i] = (d[8 * i +: 8] >= 8'(thr));
            end
            if (g == lost_at) begin
                w[10] = 1'b1;
            end
            words.push_back(w);
            model_word(w, band);
            stream_index++;
        end
    endtask

    task automatic drain();
        int idle;
        idle = 0;
        while (idle < 40) begin
            @(posedge clk);
            if (word_index == words.size() && !run_valid && expected.size() == 0) begin
                idle++;
            end else begin
                idle = 0;
            end
        end
    endtask

    // CHECKS
    int got_row_done = 0;
    int got_row_length = 0;
    int got_overflow = 0;
    int got_late_band = 0;
    int got_reload_clear = 0;
    int errors = 0;
    int entries = 0;
    int open_records = 0;
    int max_queue = 0;
    int last_first = 0;          // the last run entry
    int last_last = 0;

    always_ff @(posedge clk) begin
        got_row_done <= got_row_done + row_done;
        got_row_length <= got_row_length + err_row_length;
        got_overflow <= got_overflow + err_fifo_overflow;
        got_late_band <= got_late_band + err_late_band;
        got_reload_clear <= got_reload_clear + reload_clear;
        if (u_dut.queue_count > max_queue) begin
            max_queue <= u_dut.queue_count;
        end
        if (u_dut.queue_count > QUEUE_DEPTH) begin
            $display("ERROR queue count %0d", u_dut.queue_count);
            errors++;
        end
        // An open record names the start of the run that goes on and the last pixel of a group inside it.
        if (run_valid && run_ready && run_open) begin
            entry_t e;
            open_records++;
            if (expected.size() == 0) begin
                $display("ERROR unexpected open record start=%0d", run_start);
                errors++;
            end else begin
                e = expected[0];
                if (e.eol || run_eol || run_frame_start != e.sof || run_y != 16'(e.y)
                    || run_start != 12'(e.first) || run_end >= 12'(e.last) || run_end[2:0] != 3'd7) begin
                    if (errors < 10) begin
                        $display("ERROR open record %0d: got y=%0d %0d..%0d, run y=%0d %0d..%0d eol=%0b",
                                 open_records, run_y, run_start, run_end, e.y, e.first, e.last, e.eol);
                    end
                    errors++;
                end
            end
        end else if (run_valid && run_ready) begin
            entry_t e;
            int     end_first;
            int     end_last;
            if (expected.size() == 0) begin
                $display("ERROR unexpected run entry eol=%0b start=%0d", run_eol, run_start);
                errors++;
            end else begin
                e = expected.pop_front();
                entries++;
                // An unlit last group taken alone names group 511, an unlit pair group 510, four unlit groups
                // group 508, and a pair with a run gives the row end on its last run.
                end_first = 4088;
                end_last = 4088;
                if (e.eol) begin
                    int take;
                    take = (row_end_take.size() != 0) ? row_end_take.pop_front() : -1;
                    if (take < 0) begin
                        $display("ERROR row end entry with no row end taken");
                        errors++;
                    end
                    end_first = (take == 3) ? 4064 : (take == 2) ? last_first : (take == 1) ? 4080 : 4088;
                    end_last = (take == 3) ? 4064 : (take == 2) ? last_last : (take == 1) ? 4080 : 4088;
                end else begin
                    last_first = e.first;
                    last_last = e.last;
                end
                if (run_eol != e.eol || run_frame_start != e.sof || run_y != 16'(e.y)
                    || (e.unlit_end && (run_start != 12'(end_first) || run_end != 12'(end_last)))
                    || (!e.eol && (run_start != 12'(e.first) || run_end != 12'(e.last)
                        || run_xsum != 24'(e.xsum) || run_ysum != 28'(e.ysum)
                        || run_overlap != 13'(e.overlap) || run_ap1 != 9'(e.ap1)
                        || run_ap2 != 9'(e.ap2) || run_third != e.third))) begin
                    if (errors < 10) begin
                        $display("ERROR entry %0d: got eol=%0b sof=%0b y=%0d %0d..%0d xs=%0d ys=%0d ov=%0d ap=%0d,%0d,%0b",
                                 entries, run_eol, run_frame_start, run_y, run_start, run_end, run_xsum,
                                 run_ysum, run_overlap, run_ap1, run_ap2, run_third);
                        $display("      expected eol=%0b sof=%0b y=%0d %0d..%0d xs=%0d ys=%0d ov=%0d ap=%0d,%0d,%0b",
                                 e.eol, e.sof, e.y, e.first, e.last, e.xsum, e.ysum, e.overlap,
                                 e.ap1, e.ap2, e.third);
                    end
                    errors++;
                end
            end
        end
    end

    // WATCHDOG
    int stuck = 0;

    always_ff @(posedge clk) begin
        stuck <= (group_pop || (run_valid && run_ready)) ? 0 : stuck + 1;
        if (stuck > 20000) begin
            $display("FAIL run_cut_tb: no progress, word %0d of %0d, map %0d of %0d, %0d entries left",
                     word_index, words.size(), map_index, maps.size(), expected.size());
            $finish;
        end
    end

    task automatic check_counts(string phase);
        if (got_row_done != want_row_done || got_row_length != want_row_length
            || got_overflow != want_overflow || got_late_band != want_late_band
            || got_reload_clear != want_reload_clear) begin
            $display("ERROR %s: row_done %0d/%0d row_length %0d/%0d overflow %0d/%0d late_band %0d/%0d reload_clear %0d/%0d",
                     phase, got_row_done, want_row_done, got_row_length, want_row_length,
                     got_overflow, want_overflow, got_late_band, want_late_band,
                     got_reload_clear, want_reload_clear);
            errors++;
        end else begin
            $display("%s: %0d rows, %0d entries checked", phase, got_row_done, entries);
        end
    endtask

    // ROW TIMING
    // With the FIFO and map always ready and the run output free, one row takes 512 cycles one group at a time.
    // A dark row takes its row start alone, 255 pairs and beat 511 alone.
    task automatic measure_rate(int kind, int want);
        int start_cycle;
        int cycles;
        int first_done;
        fifo_gap = 0;
        map_gap = 0;
        ready_gap = 0;
        for (int r = 0; r < 10; r++) begin
            add_row(512, kind, r == 0, 1'b1);
        end
        first_done = got_row_done;
        while (got_row_done < first_done + 2) @(posedge clk);
        start_cycle = $time;
        while (got_row_done < first_done + 10) @(posedge clk);
        cycles = ($time - start_cycle) / 8 / 8;
        $display("rate: %0d cycles per row over 8 rows of kind %0d", cycles, kind);
        if (cycles != want) begin
            $display("ERROR row rate %0d", cycles);
            errors++;
        end
        drain();
        fifo_gap = 10;
        map_gap = 10;
        ready_gap = 10;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // Reload drops everything up to a pix_sof taken while a band is active.
        add_row(20, 0, 1'b0, 1'b0);
        add_row(30, 0, 1'b1, 1'b0);
        drain();
        check_counts("reload without band");
        band_active = 1'b1;
        add_row(10, 0, 1'b0, 1'b1);

        // Ordinary rows of every kind, with short and long rows and lost beats.
        add_row(512, 0, 1'b1, 1'b1);
        add_row(512, 1, 1'b0, 1'b1);
        add_row(512, 2, 1'b0, 1'b1);
        add_row(512, 4, 1'b0, 1'b1);
        add_row(512, 5, 1'b0, 1'b1);
        add_row(512, 3, 1'b0, 1'b1);
        thr_at_word[stream_index + 100] = 8'h20;
        add_row(512, 0, 1'b0, 1'b1);
        add_row(300, 0, 1'b0, 1'b1, 77);
        thr_at_word[stream_index + 511] = 8'hc0;
        add_row(700, 3, 1'b0, 1'b1);
        add_row(512, 0, 1'b1, 1'b1);
        add_row(1, 4, 1'b0, 1'b1);
        add_row(512, 1, 1'b0, 1'b1, 511);
        thr_at_word[stream_index] = 8'h00;
        add_row(512, 5, 1'b1, 1'b1);
        thr_at_word[stream_index] = 8'hff;
        add_row(512, 0, 1'b0, 1'b1);
        thr_at_word[stream_index] = 8'h80;
        for (int r = 0; r < 24; r++) begin
            add_row(($urandom_range(3) == 0) ? $urandom_range(1, 600) : 512, $urandom_range(5),
                    $urandom_range(4) == 0, 1'b1, ($urandom_range(5) == 0) ? $urandom_range(511) : -1);
        end
        // Complete the last row so that it is counted before the band is dropped.
        add_row(512, 0, 1'b0, 1'b1);
        drain();
        check_counts("rows");

        // Late band: a row start with no map and no band drops the frame until pix_sof.
        band_active = 1'b0;
        add_row(512, 0, 1'b0, 1'b0);
        add_row(512, 0, 1'b0, 1'b0);
        drain();
        check_counts("late band");
        band_active = 1'b1;
        add_row(512, 3, 1'b0, 1'b1);
        add_row(512, 3, 1'b1, 1'b1);
        add_row(512, 0, 1'b0, 1'b1);
        add_row(512, 1, 1'b0, 1'b1);
        drain();
        check_counts("after reload");

        // Worst rows, four runs in every group, against a slow run output.
        ready_gap = 75;
        fifo_gap = 0;
        map_gap = 0;
        add_row(512, 1, 1'b1, 1'b1);
        add_row(512, 2, 1'b0, 1'b1);
        add_row(512, 1, 1'b0, 1'b1);
        drain();
        check_counts("worst rows");

        // Queue bound: the run output stalls while open records find the queue empty.
        ready_gap = 100;
        add_row(512, 6, 1'b0, 1'b1);
        repeat (700) @(posedge clk);
        ready_gap = 10;
        drain();
        check_counts("queue bound");

        // Groups of four runs fill the output stages and the queue beyond the four-record room, and unlit groups
        // follow, in pairs where the pair take is on, with no take of four. The room test on the word's own records
        // takes every one of them up to the row end, which needs a record.
        begin
            int first;
            int first_pairs;
            first = stream_index;
            first_pairs = pairs;
            ready_gap = 100;
            pair_gap = 0;
            four_gap = 100;
            add_row(512, 7, 1'b0, 1'b1);
            repeat (700) @(posedge clk);
            $display("stalled output: %0d of 512 groups taken, %0d pairs", word_index - first, pairs - first_pairs);
            if (EXACT_ROOM ? (word_index - first != 512) : (word_index - first > 16)) begin
                $display("ERROR %0d groups taken with the output stalled", word_index - first);
                errors++;
            end
            if (EXACT_ROOM && PAIR_TAKE && pairs - first_pairs < 200) begin
                $display("ERROR %0d pairs taken with the output stalled", pairs - first_pairs);
                errors++;
            end
            ready_gap = 10;
            pair_gap = 30;
            four_gap = 30;
            drain();
            check_counts("stalled output");
        end

        // Queue full with unlit pairs behind it. Every pair is taken, since it writes no record, up to the pair of
        // beats 510 and 511, whose end-of-row entry waits for room.
        begin
            int first;
            int first_pairs;
            int want;
            first = stream_index;
            first_pairs = pairs;
            ready_gap = 100;
            pair_gap = 0;
            add_row(512, 9, 1'b0, 1'b1);
            repeat (700) @(posedge clk);
            $display("queue full: %0d of 512 groups taken, %0d pairs, queue %0d", word_index - first,
                     pairs - first_pairs, u_dut.queue_count);
            want = PAIR_TAKE ? 510 : 511;
            if (EXACT_ROOM && (word_index - first != want || u_dut.queue_count != QUEUE_DEPTH)) begin
                $display("ERROR %0d groups taken with the queue full, %0d expected", word_index - first, want);
                errors++;
            end
            ready_gap = 10;
            pair_gap = 30;
            drain();
            check_counts("queue full");
        end

        // Long dark rows, whose beats past the 512th are dropped one at a time, and a row after them.
        pair_gap = 0;
        add_row(520, 5, 1'b0, 1'b1);
        add_row(513, 5, 1'b0, 1'b1);
        add_row(512, 0, 1'b0, 1'b1);
        drain();
        pair_gap = 30;
        check_counts("long dark rows");

        // Pairs behind runs that end on pixel 7, which close at the pair's take.
        begin
            int first_pairs;
            first_pairs = pairs;
            pair_gap = 0;
            for (int r = 0; r < 4; r++) begin
                add_row(512, 8, 1'b0, 1'b1);
            end
            drain();
            pair_gap = 30;
            check_counts("pairs after pixel 7");
            if (PAIR_TAKE && pairs - first_pairs < 4 * 120) begin
                $display("ERROR %0d pairs after pixel 7", pairs - first_pairs);
                errors++;
            end
        end

        // The map FIFO shows exactly one word, so no pair is taken, then exactly two.
        begin
            int first_pairs;
            first_pairs = pairs;
            pair_gap = 0;
            map_gap = 0;
            map_ahead = 1;
            add_row(512, 5, 1'b0, 1'b1);
            add_row(512, 8, 1'b0, 1'b1);
            drain();
            check_counts("one map word");
            if (pairs != first_pairs) begin
                $display("ERROR %0d pairs with one map word", pairs - first_pairs);
                errors++;
            end
            map_ahead = 2;
            add_row(512, 5, 1'b0, 1'b1);
            add_row(512, 8, 1'b0, 1'b1);
            drain();
            check_counts("two map words");
            if (PAIR_TAKE && pairs == first_pairs) begin
                $display("ERROR no pair with two map words");
                errors++;
            end
            map_ahead = 0;
            map_gap = 10;
            pair_gap = 30;
        end

        // Fully lit groups in pairs where the second map word is flat, against maps of narrow and wide apertures,
        // in whole lit rows and in stretches after a group whose pixel 7 is lit or unlit.
        begin
            int first_pairs;
            first_pairs = lit_pairs;
            pair_gap = 0;
            for (int r = 0; r < 6; r++) begin
                add_row(512, (r % 2 == 0) ? 4 : 10, r == 3, 1'b1);
            end
            drain();
            pair_gap = 30;
            check_counts("lit pairs");
            if (PAIR_TAKE && (lit_pairs - first_pairs < 300 || lit_pairs_extra == 0)) begin
                $display("ERROR %0d lit pairs, %0d with an aperture", lit_pairs - first_pairs, lit_pairs_extra);
                errors++;
            end
        end

        // Partly lit groups and a group of their pixel 7 in pairs, the second unlit or fully lit, against maps of
        // narrow and wide apertures: random groups, and lit rows behind a dense stretch.
        begin
            int first_pairs;
            int first_lit;
            first_pairs = part_pairs;
            first_lit = lit_pairs;
            pair_gap = 0;
            for (int r = 0; r < 8; r++) begin
                add_row(512, (r % 2 == 0) ? 12 : 11, r == 5, 1'b1);
            end
            drain();
            pair_gap = 30;
            check_counts("partly lit pairs");
            if (PAIR_TAKE && (part_pairs - first_pairs < 1000 || lit_pairs - first_lit < 300)) begin
                $display("ERROR %0d pairs of a partly lit group, %0d lit", part_pairs - first_pairs,
                         lit_pairs - first_lit);
                errors++;
            end
        end

        four_gap = 100;
        pair_gap = 100;
        measure_rate(3, 512);
        pair_gap = 0;
        measure_rate(5, PAIR_TAKE ? 257 : 512);
        one_aperture = 1;
        flat_gap = 0;
        measure_rate(4, PAIR_TAKE ? 257 : 512);
        // The row start alone, the fully lit group 1 alone, then 255 pairs.
        measure_rate(11, PAIR_TAKE ? 257 : 512);
        one_aperture = 0;
        flat_gap = 20;
        pair_gap = 30;
        // The row start alone, 127 takes of four unlit groups, a pair and the last group.
        four_gap = 0;
        measure_rate(5, FOUR_TAKE ? 130 : PAIR_TAKE ? 257 : 512);
        four_gap = 30;
        check_counts("rate");
        $display("largest queue fill %0d, %0d open records, %0d pairs (%0d lit, %0d of them with an aperture, %0d partly lit first), %0d pairs of beats 510 and 511, %0d takes of four",
                 max_queue, open_records, pairs, lit_pairs, lit_pairs_extra, part_pairs, pairs_at_row_end, fours);
        if (PAIR_TAKE && pairs_at_row_end == 0) begin
            $display("ERROR no pair of beats 510 and 511");
            errors++;
        end
        if (FOUR_TAKE && fours < 1000) begin
            $display("ERROR only %0d takes of four", fours);
            errors++;
        end
        errors += group_errors;
        if (errors == 0) begin
            $display("PASS run_cut_tb");
        end else begin
            $display("FAIL run_cut_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
