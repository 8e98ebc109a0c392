`timescale 1ns/1ps

// Folder of the cases. The copy of the project that an ECO builds points it at the copy's own cases.
`ifndef CASES_DIR
`define CASES_DIR "tests/cases"
`endif

module ace_tb;

    localparam int ROW_BEATS = 512;
    localparam int PIXEL_FIFO_WORDS = 8;
    localparam int LATENCY_LIMIT = 24;
    localparam int RESULT_PACE = 4;    // core cycles between the results of blobs that one row end closes
    localparam int ROW_CYCLES_LIMIT = 512;
    localparam int ROW_DELAY_MIN = 14;   // core cycles from a row's last beat to its sts_row update, with no work left
    localparam int ROW_DELAY_MAX = 18;
    localparam int PACE_SLACK = 2;  // cycles by which a repeated row's sts_row delay may exceed the row before's
    // Openings at close pitches, which the labels run takes after the pads cases with the overflowing bars, and the
    // core_rate run at the core's rate
    localparam string PITCH_CASES[9] = '{"pitch_2", "pitch_3", "pitch_4", "pitch_5", "pitch_6", "pitch_8", "pitch_10",
                                         "pitch_12", "pitch_16"};
    // Rows lit over a dense stretch of openings and partly lit behind it, which the core_rate run takes after the
    // pitch cases. The other partly_lit cases run in make stretch-rows, since this run has no time to spare for them.
    localparam string BEHIND_STRETCH_CASES[5] = '{"partly_lit_16_32_28", "keep_up_0", "keep_up_51", "keep_up_250",
                                                  "keep_up_500"};
    localparam real PIX_PERIOD_NOMINAL = 12.5;
    localparam real RESET_MIN_NS = 50.0;
    localparam int PKT_WORDS = 1 << 14;
    localparam int PIX_BEATS = 1 << 16;
    localparam int RECORDS = 1 << 13;
    localparam int FAILURE_LIMIT = 10;
    localparam logic [63:0] RESTART_HEADER = {4'd5, 60'd0};
    localparam logic [63:0] MALFORMED_HEADER = {4'hF, 60'd0};
    localparam logic [63:0] CLEAR_MALFORMED_HEADER = {4'd1, 4'd0, 8'h01, 16'd0, 32'h20};
    localparam logic [63:0] STALE_THRESHOLD_HEADER = {4'd1, 4'd0, 8'h00, 16'd0, 32'h01};
    // clk_core edges after rst_pix_n falls at which pkt_ready may still be high, and after its release at which it
    // is still low
    localparam int PIX_READY_DELAY = 4;
    localparam int PIX_READY_RELEASE = 3;

    // RUN OPTIONS
    string test_name = "workload";
    string case_name = "";
    int unsigned seed = 1;
    bit verbose = 1'b0;
    real core_period = 8.695;
    real pix_period = PIX_PERIOD_NOMINAL;
    bit core_rate = 1'b0;           // case beats at the core's period, back to back

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_pix = 1'b0;
    bit clocks_on = 1'b0;
    real pix_phase = 0.0;
    real pix_shift = 0.0;           // added once to the next clk_pix half period
    real stream_phase = -1.0;       // clk_pix rises this long after clk_core at the start of the beats

    realtime core_edge_ns = -1.0;   // last rising clk_core edge

    initial begin
        wait (clocks_on);
        forever begin
            #(core_period / 2.0);
            if (!clk_core)
                core_edge_ns = $realtime;
            clk_core = ~clk_core;
        end
    end

    initial begin
        wait (clocks_on);
        #(pix_phase);
        forever begin
            #(pix_period / 2.0 + pix_shift);
            pix_shift = 0.0;
            clk_pix = ~clk_pix;
        end
    end

    // DUT
    logic        rst_core_n = 1'b1;
    logic        rst_pix_n = 1'b1;
    logic        pix_valid = 1'b0;
    logic        pix_sof = 1'b0;
    logic        pix_sol = 1'b0;
    logic [63:0] pix_data = '0;
    logic        pkt_valid = 1'b0;
    logic        pkt_last = 1'b0;
    logic [63:0] pkt_data = '0;
    logic        pkt_ready;
    logic        res_valid;
    logic        res_last;
    logic [63:0] res_data;
    logic        res_ready = 1'b0;
    logic [15:0] sts_row;
    logic        sts_busy;
    logic [7:0]  sts_err;
    logic [31:0] scan_out;

    ace dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .clk_pix(clk_pix),
        .rst_pix_n(rst_pix_n),
        .pix_valid(pix_valid),
        .pix_sof(pix_sof),
        .pix_sol(pix_sol),
        .pix_data(pix_data),
        .pkt_valid(pkt_valid),
        .pkt_last(pkt_last),
        .pkt_data(pkt_data),
        .pkt_ready(pkt_ready),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_data(res_data),
        .res_ready(res_ready),
        .sts_row(sts_row),
        .sts_busy(sts_busy),
        .sts_err(sts_err),
        .scan_in(32'd0),
        .scan_out(scan_out)
    );

    // FAILURES AND RANDOM NUMBERS
    int failures = 0;
    logic [31:0] random_state = 32'h1;

    task automatic finish_run();
        $display("port timing: %0d changes of the clk_core outputs, each at a clk_core edge or a core reset unless failed above",
                 core_output_changes);
        if (lone_results > 0) begin
            $display("lone results measured: %0d, %0d of them over %0d cycles", lone_results, latency_misses,
                     LATENCY_LIMIT);
            $display("FIGURE result_latency %0d", worst_latency);
        end
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failure(s) in test %s", failures, test_name);
        $finish;
    endtask

    function automatic void fail(string text);
        failures++;
        $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, text);
    endfunction

    always @(posedge clk_core)
        if (failures >= FAILURE_LIMIT)
            finish_run();

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // CASE FILES
    logic [64:0]  pkt_file [PKT_WORDS];
    logic [65:0]  pix_file [PIX_BEATS];
    logic [127:0] exp_file [RECORDS];
    logic [31:0]  meta_file [10];
    logic [127:0] alt_file [RECORDS];
    int pkt_count;
    int beat_count;
    int case_rows;
    logic [6:0] case_errors;
    logic [31:0] case_flags;
    int count_min;
    int count_max;
    logic [31:0] event_beat;
    logic [31:0] backlog_rows;      // rows whose sts_row delay is not bounded
    logic [31:0] core_backlog_rows; // the same at the core's rate
    logic [31:0] paced_rows;        // rows whose sts_row delay may not exceed the row before's at the core's rate
    logic [31:0] dense_rows;        // rows beyond 0.7 runs and joins a group
    logic [127:0] expected[$];
    logic [127:0] alternative[$];   // results of a case when a row takes the THRESHOLD that the bench writes

    // Stream rows and frames
    int row_first_beat[$];
    int row_frame_row[$];
    int row_frame[$];
    int frames;
    int band_rows[$];
    int band_rows_total;
    logic [7:0] case_threshold;

    task automatic load_case(string name);
        string dir;
        int records;
        int present;
        dir = {`CASES_DIR, "/", name};
        present = $fopen({dir, "/meta.hex"}, "r");
        if (present == 0) begin
            fail($sformatf("case %s is missing", name));
            finish_run();
        end
        $fclose(present);
        $readmemh({dir, "/pkt.hex"}, pkt_file);
        $readmemh({dir, "/pix.hex"}, pix_file);
        $readmemh({dir, "/exp.hex"}, exp_file);
        $readmemh({dir, "/meta.hex"}, meta_file);
        pkt_count = int'(pkt_file[0]);
        beat_count = int'(pix_file[0]);
        records = int'(exp_file[0]);
        case_rows = int'(meta_file[1]);
        case_errors = meta_file[2][6:0];
        case_flags = meta_file[3];
        count_min = int'(meta_file[4]);
        count_max = int'(meta_file[5]);
        event_beat = meta_file[6];
        if (int'(meta_file[0]) < 6)
            fail($sformatf("%s/meta.hex holds %0d words", dir, meta_file[0]));
        if (pkt_count >= PKT_WORDS || beat_count >= PIX_BEATS || records >= RECORDS)
            fail($sformatf("case %s is larger than the bench's tables", name));
        expected.delete();
        for (int i = 1; i <= records; i++)
            expected.push_back(exp_file[i]);
        alternative.delete();
        present = $fopen({dir, "/alt.hex"}, "r");
        if (present != 0) begin
            $fclose(present);
            $readmemh({dir, "/alt.hex"}, alt_file);
            for (int i = 1; i <= int'(alt_file[0]); i++)
                alternative.push_back(alt_file[i]);
        end
        // Flags: exact results, a result count only, and (bit 3) a case outside the host rules with its errors alone.
        // Bit 4 asks for three phases of clk_pix and bit 6 for four. With bit 5, word 7 of meta.hex marks the rows with
        // group FIFO words waiting just before their last beat under the rate rule, at the rate at which the case is
        // sent, and word 8 the rows beyond 0.7 runs and joins a group. Bit 7 sends the case at the core's rate. With
        // bit 8, word 9 marks the rows as word 7 does at the core's rate, for a case sent at both rates. With bit 9,
        // word 9 of a case sent at the core's rate marks the rows whose sts_row delay may not exceed the row before's.
        // Bit 10 asks that the results of the blobs that one row end closes leave one every 4 cycles.
        if (case_flags[2] || (case_flags[4] && case_flags[6]) || case_flags[31:11] != 0
            || (case_flags[8] && (!case_flags[5] || case_flags[7]))
            || (case_flags[9] && (!case_flags[5] || !case_flags[7]))
            || (case_flags[3] ? case_flags[1:0] != 2'b00 : case_flags[1:0] inside {2'b00, 2'b11}))
            fail($sformatf("case %s has flags 0x%0h, which ask for no check or for two", name, case_flags));
        backlog_rows = case_flags[5] ? meta_file[7] : '0;
        dense_rows = case_flags[5] ? meta_file[8] : '0;
        core_backlog_rows = case_flags[8] ? meta_file[9] : '0;
        paced_rows = case_flags[9] ? meta_file[9] : '0;
        if (case_flags[5] && (int'(meta_file[0]) < (case_flags[8] || case_flags[9] ? 9 : 8) || case_rows > 32))
            fail($sformatf("case %s marks rows inside a backlog, but its meta.hex has no such word", name));
        scan_case();
        $display("case %s: %0d packet words, %0d beats, %0d rows (%0d frames), %0d results, errors 0x%02h, flags 0x%0h, event beat 0x%08h",
                 name, pkt_count, beat_count, case_rows, frames, records, case_errors, case_flags, event_beat);
    endtask

    // Rows, frames, bands and the threshold as the case's streams give them
    task automatic scan_case();
        logic header;
        logic [64:0] word;
        int frame_row;
        row_first_beat.delete();
        row_frame_row.delete();
        row_frame.delete();
        frames = 0;
        frame_row = 0;
        for (int i = 0; i < beat_count; i++) begin
            logic sof;
            logic sol;
            sof = pix_file[i + 1][65];
            sol = pix_file[i + 1][64];
            if (sof) begin
                frames++;
                frame_row = 0;
            end else if (sol) begin
                frame_row++;
            end
            if (sof || sol) begin
                row_first_beat.push_back(i);
                row_frame_row.push_back(frame_row);
                row_frame.push_back(frames);
            end
        end
        if (row_first_beat.size() != case_rows)
            fail($sformatf("pix.hex starts %0d rows, meta.hex says %0d", row_first_beat.size(), case_rows));

        band_rows.delete();
        band_rows_total = 0;
        case_threshold = 8'h80;
        header = 1'b1;
        for (int i = 1; i <= pkt_count; i++) begin
            word = pkt_file[i];
            if (header && word[64]) begin
                if (word[63:60] == 4'd4 && word[25:16] <= 10'd512) begin
                    band_rows.push_back(int'(word[9:0]) + 1);
                    band_rows_total += int'(word[9:0]) + 1;
                end
                if (word[63:60] == 4'd1 && word[55:48] == 8'h00)
                    case_threshold = word[7:0];
            end
            header = word[64];
        end
    endtask

    function automatic bit in_backlog(int row);
        return case_flags[5] && row >= 0 && row < 32 && backlog_rows[row];
    endfunction

    function automatic bit beyond_rate(int row);
        return case_flags[5] && row >= 0 && row < 32 && dense_rows[row];
    endfunction

    function automatic bit row_is_dark(int row);
        int last;
        last = (row + 1 < row_first_beat.size()) ? row_first_beat[row + 1] : beat_count;
        for (int i = row_first_beat[row]; i < last; i++)
            for (int p = 0; p < 8; p++)
                if (pix_file[i + 1][8 * p +: 8] >= case_threshold)
                    return 1'b0;
        return 1'b1;
    endfunction

    // Stream row whose end closes blobs with this last frame row, or -1 where frames make it ambiguous
    function automatic int closing_row(int last_row);
        int found;
        found = -1;
        for (int k = 1; k < row_first_beat.size(); k++)
            if (row_frame_row[k - 1] == last_row) begin
                if (found >= 0)
                    return -1;
                found = k;
            end
        return found;
    endfunction

    function automatic int records_with_last_row(int last_row);
        int n;
        n = 0;
        foreach (expected[i])
            if (int'(expected[i][127:112]) == last_row)
                n++;
        return n;
    endfunction

    // PACKET DRIVER
    logic [64:0] pkt_queue[$];
    bit pkt_queue_header[$];
    bit pkt_hold_band_start = 1'b0;
    int pkt_hold_band = -1;         // band start, counted from the first offered, that stays queued
    int band_starts_offered = 0;
    bit pkt_header_next = 1'b1;
    int band_starts_sent = 0;
    int pkt_words_sent = 0;
    bit pkt_hold = 1'b0;
    logic [64:0] pkt_hold_word;

    typedef enum int {PACKETS_ALL, PACKETS_EDGES, PACKETS_NO_REGISTERS} packet_choice_t;

    // Queue the case's packets, all of them, only edge records and band starts, or all but the register writes.
    // Restart packets of the case are left out, because the bench sends the host's own after every reset.
    task automatic queue_packets(packet_choice_t choice);
        bit header;
        bit keep;
        header = 1'b1;
        keep = 1'b1;
        for (int i = 1; i <= pkt_count; i++) begin
            if (header)
                case (choice)
                    PACKETS_EDGES: keep = pkt_file[i][63:60] != 4'd1 && pkt_file[i][63:60] != 4'd3;
                    PACKETS_NO_REGISTERS: keep = pkt_file[i][63:60] != 4'd1;
                    default: keep = 1'b1;
                endcase
            if (header && pkt_file[i][63:60] == 4'd5)
                keep = 1'b0;
            if (keep) begin
                pkt_queue.push_back(pkt_file[i]);
                pkt_queue_header.push_back(header);
            end
            header = pkt_file[i][64];
        end
    endtask

    task automatic queue_word(logic last, logic [63:0] data, bit header);
        pkt_queue.push_back({last, data});
        pkt_queue_header.push_back(header);
    endtask

    task automatic queue_register_write(logic [7:0] address, logic [31:0] value);
        queue_word(1'b1, {4'd1, 4'd0, address, 16'd0, value}, 1'b1);
    endtask

    // The host's first packets after every reset. The first Restart may be dropped as the tail of a cut packet.
    task automatic queue_restart();
        repeat (2)
            queue_word(1'b1, RESTART_HEADER, 1'b1);
    endtask

    function automatic bit pkt_next_blocked();
        return (pkt_hold_band_start || band_starts_offered == pkt_hold_band) && pkt_queue_header[0]
               && pkt_queue[0][63:60] == 4'd4;
    endfunction

    function automatic void count_offered();
        if (pkt_queue_header[0] && pkt_queue[0][63:60] == 4'd4)
            band_starts_offered++;
    endfunction

    // Every word transferred, with the time of its clk_core edge
    logic [64:0] accepted_word[$];
    realtime accepted_ns[$];

    always @(posedge clk_core) begin
        if (pkt_valid && pkt_ready) begin
            accepted_word.push_back({pkt_last, pkt_data});
            accepted_ns.push_back($realtime);
            if (pkt_header_next && pkt_data[63:60] == 4'd4)
                band_starts_sent++;
            pkt_header_next = pkt_last;
            pkt_words_sent++;
        end
        if (!pkt_valid || pkt_ready) begin
            if (pkt_queue.size() > 0 && !pkt_next_blocked()) begin
                count_offered();
                {pkt_last, pkt_data} <= pkt_queue.pop_front();
                void'(pkt_queue_header.pop_front());
                pkt_valid <= 1'b1;
            end else begin
                pkt_valid <= 1'b0;
            end
        end
    end

    // Drop the packet in flight and every queued word, as a host does at a reset
    task automatic abort_packets();
        pkt_queue.delete();
        pkt_queue_header.delete();
        pkt_valid = 1'b0;
        pkt_header_next = 1'b1;
    endtask

    // Offer the first queued word at once, between clock edges
    task automatic offer_packet_now();
        if (pkt_queue.size() > 0 && !pkt_next_blocked()) begin
            count_offered();
            {pkt_last, pkt_data} = pkt_queue.pop_front();
            void'(pkt_queue_header.pop_front());
            pkt_valid = 1'b1;
        end
    endtask

    task automatic wait_packets_sent();
        while (pkt_queue.size() > 0 || pkt_valid)
            @(posedge clk_core);
    endtask

    // PIXEL DRIVER
    int beats_driven = 0;
    bit pix_stop = 1'b0;

    longint last_beat_cycle = 0;

    task automatic drive_beat(logic [65:0] beat);
        @(posedge clk_pix);
        pix_valid <= 1'b1;
        {pix_sof, pix_sol, pix_data} <= beat;
        beats_driven++;
        last_beat_cycle = core_cycle;
    endtask

    task automatic drive_gap(int cycles);
        repeat (cycles) begin
            @(posedge clk_pix);
            pix_valid <= 1'b0;
            pix_sof <= 1'b0;
            pix_sol <= 1'b0;
        end
    endtask

    // Beats first to first + count - 1 of pix.hex, back to back; pix_stop ends it early
    task automatic send_beats(int first, int count);
        for (int i = first; i < first + count && i < beat_count && !pix_stop; i++)
            drive_beat(pix_file[i + 1]);
        drive_gap(1);
    endtask

    task automatic set_pix_period(real period);
        @(posedge clk_pix);
        pix_period = period;
        repeat (2) @(posedge clk_pix);
    endtask

    // The row drains, then the given beats arrive within one core cycle, so that the last of them finds the
    // pixel FIFO full
    task automatic overflow_burst(logic [65:0] beats[$]);
        drive_gap(24);
        @(posedge clk_core);
        set_pix_period(0.25);
        foreach (beats[i])
            drive_beat(beats[i]);
        drive_gap(8);
        set_pix_period(PIX_PERIOD_NOMINAL);
        drive_gap(4);
    endtask

    // RESULT READY
    typedef enum int {READY_HIGH, READY_RANDOM, READY_UNTIL_BEAT0, READY_LOW} ready_mode_t;
    ready_mode_t ready_mode = READY_HIGH;
    int ready_stretch = 0;
    int ready_stretch_max = 700;

    always @(posedge clk_core) begin
        case (ready_mode)
            READY_HIGH: res_ready <= 1'b1;
            READY_LOW: res_ready <= 1'b0;
            READY_UNTIL_BEAT0: begin
                if (res_valid && res_ready && !res_last) begin
                    res_ready <= 1'b0;
                    ready_mode = READY_LOW;
                end else begin
                    res_ready <= 1'b1;
                end
            end
            READY_RANDOM: begin
                if (ready_stretch > 0) begin
                    ready_stretch--;
                    res_ready <= (ready_stretch == 0);
                end else if (random_next() % 1000 == 0) begin
                    ready_stretch = random_range(ready_stretch_max / 4, ready_stretch_max);
                    res_ready <= 1'b0;
                end else begin
                    res_ready <= random_next() % 4 != 0;
                end
            end
        endcase
    end

    // MONITOR STATE
    longint core_cycle = 0;
    bit monitor_on = 1'b0;
    bit core_reset_seen = 1'b0;
    int segment = 0;

    logic [127:0] got[$];
    longint got_cycle[$];
    int got_segment[$];
    logic [63:0] beat0_data;
    bit expect_last = 1'b0;
    bit res_waiting = 1'b0;
    logic res_waiting_last;
    logic [63:0] res_waiting_data;
    longint last_result_cycle = 0;

    bit pkt_waiting = 1'b0;
    logic [64:0] pkt_waiting_word;
    bit pkt_rule_exempt = 1'b0;

    logic [15:0] row_seen = '0;
    int update_value[$];
    longint update_cycle[$];
    bit rows_frozen = 1'b0;

    bit row_delay_check = 1'b0;
    bit core_row_check = 1'b0;      // sts_row bounded at the core's rate too, on the rows where nothing waits
    longint row_end_cycle[$];
    int beats_in_row = 0;
    int worst_row_delay = 0;
    int best_row_delay = 1 << 30;
    int worst_backlog_delay = 0;    // rows that end inside a backlog
    int best_backlog_delay = 1 << 30;
    int row_delay[int];             // sts_row delay of each row of the case, by stream row

    bit throughput_phase = 1'b0;
    realtime row_start_ns[$];       // clk_pix edge that sampled each row's first beat
    bit throughput_failed = 1'b0;
    longint first_sample_cycle = -1;  // core cycle of the first beat sampled since it was cleared
    bit reload_must_hold = 1'b0;
    bit busy_check = 1'b0;
    logic [15:0] row_base = '0;

    // Port windows after a reset: edges left in which pkt_ready (and for the core reset res_valid) must be low, and
    // the first edges of a pixel reset alone, which reaches pkt_ready only through a synchronizer
    int ready_low_edges = 0;
    int ready_grace_edges = 0;
    int core_reset_edges = 0;
    logic [15:0] kept_row;
    logic [6:0] kept_errors;
    logic [6:0] kept_mask = 7'h7F;   // sticky errors that words already taken may still change
    int kept_edges = 0;

    realtime core_reset_fall_ns = -1.0;

    always @(negedge rst_core_n) begin
        core_reset_seen = 1'b1;
        core_reset_fall_ns = $realtime;
    end

    // PORT TIMING
    // A clk_core output may change only in the time step of a rising clk_core edge, or where rst_core_n falls and
    // resets its own domain at once. A pixel reset reaches these outputs only through a synchronizer in clk_core.
    logic [91:0] core_outputs_seen = '0;
    int core_output_changes = 0;

    function automatic string output_names(logic [91:0] changed);
        string names;
        names = "";
        if (changed[91])
            names = {names, " pkt_ready"};
        if (changed[90])
            names = {names, " res_valid"};
        if (changed[89])
            names = {names, " res_last"};
        if (|changed[88:25])
            names = {names, " res_data"};
        if (|changed[24:9])
            names = {names, " sts_row"};
        if (changed[8])
            names = {names, " sts_busy"};
        if (|changed[7:0])
            names = {names, " sts_err"};
        return names.substr(1, names.len() - 1);
    endfunction

    always @(pkt_ready, res_valid, res_last, res_data, sts_row, sts_busy, sts_err) begin
        logic [91:0] outputs;
        outputs = {pkt_ready, res_valid, res_last, res_data, sts_row, sts_busy, sts_err};
        if (monitor_on && outputs !== core_outputs_seen) begin
            core_output_changes++;
            if ($realtime != core_edge_ns && $realtime != core_reset_fall_ns)
                fail($sformatf("%s changed %0.3f ns after a clk_core edge, with rst_pix_n %0b and rst_core_n %0b",
                               output_names(outputs ^ core_outputs_seen), $realtime - core_edge_ns, rst_pix_n,
                               rst_core_n));
        end
        core_outputs_seen = outputs;
    end

    // CORE-SIDE CHECKS
    always @(posedge clk_core) begin
        bit reset_now;
        core_cycle++;
        reset_now = core_reset_seen || !rst_core_n;
        core_reset_seen = 1'b0;

        if (monitor_on) begin
            // Known outputs
            if ($isunknown({pkt_ready, res_valid, res_last, res_data, sts_row, sts_busy, sts_err, scan_out}))
                fail("an output is X or Z");

            // Reset windows
            if (ready_low_edges > 0) begin
                if (ready_grace_edges > 0)
                    ready_grace_edges--;
                else if (pkt_ready)
                    fail("pkt_ready is high during a reset or in the cycles after its release");
                if (rst_core_n && rst_pix_n)
                    ready_low_edges--;
            end
            if (core_reset_edges > 0) begin
                if (res_valid)
                    fail("res_valid is high during a core reset or within three cycles of its release");
                if (sts_row !== 16'd0 || sts_err !== 8'h80 || sts_busy !== 1'b0)
                    fail($sformatf("status after a core reset is row %0d, err 0x%02h, busy %0b (0, 0x80, 0 expected)",
                                   sts_row, sts_err, sts_busy));
                if (rst_core_n)
                    core_reset_edges--;
            end
            if (kept_edges > 0) begin
                if (sts_row !== kept_row || (sts_err[6:0] & kept_mask) !== (kept_errors & kept_mask))
                    fail($sformatf("a pixel reset changed sts_row %0d -> %0d or the sticky errors 0x%02h -> 0x%02h",
                                   kept_row, sts_row, kept_errors, sts_err[6:0]));
                if (rst_pix_n)
                    kept_edges--;
            end
            if (reload_must_hold && !sts_err[7])
                fail("the reload request cleared before a frame start with a band active");

            // Result port
            if (reset_now) begin
                expect_last = 1'b0;
                res_waiting = 1'b0;
            end else begin
                if (res_waiting && (!res_valid || res_last !== res_waiting_last || res_data !== res_waiting_data))
                    fail("the result port dropped or changed a beat before its transfer");
                if (res_valid && !sts_busy)
                    fail("sts_busy is low while a result beat waits");
                if (res_valid && res_ready) begin
                    if (res_last !== expect_last)
                        fail($sformatf("res_last is %0b where beat %0d of a record was due", res_last, expect_last));
                    if (!res_last) begin
                        beat0_data = res_data;
                    end else begin
                        got.push_back({res_data, beat0_data});
                        got_cycle.push_back(core_cycle);
                        got_segment.push_back(segment);
                    end
                    expect_last = !res_last;
                    last_result_cycle = core_cycle;
                end
                res_waiting = res_valid && !res_ready;
                res_waiting_last = res_last;
                res_waiting_data = res_data;
                if (res_valid)
                    last_result_cycle = core_cycle;
            end

            // Own packet driver
            if (pkt_waiting && !pkt_rule_exempt && (!pkt_valid || {pkt_last, pkt_data} !== pkt_waiting_word))
                fail("the bench dropped or changed a packet word before its transfer");
            pkt_rule_exempt = 1'b0;
            pkt_waiting = pkt_valid && !pkt_ready;
            pkt_waiting_word = {pkt_last, pkt_data};

            // Row counter
            if (sts_row !== row_seen) begin
                if (reset_now || core_reset_edges > 0) begin
                    if (sts_row !== 16'd0)
                        fail($sformatf("sts_row is %0d after a core reset", sts_row));
                    row_end_cycle.delete();
                end else begin
                    if (sts_row !== row_seen + 16'd1)
                        fail($sformatf("sts_row stepped from %0d to %0d", row_seen, sts_row));
                    if (rows_frozen)
                        fail($sformatf("sts_row moved to %0d while the core was waiting for a reload", sts_row));
                    if (verbose)
                        $display("%0.1f ns: sts_row %0d, sts_err 0x%02h, busy %0b, %0d packet words, %0d band starts, %0d results",
                                 $realtime, sts_row, sts_err, sts_busy, pkt_words_sent, band_starts_sent, got.size());
                    update_value.push_back(int'(sts_row));
                    update_cycle.push_back(core_cycle - 1);
                    if (row_delay_check) begin
                        if (row_end_cycle.size() == 0) begin
                            fail($sformatf("sts_row moved to %0d with no row completed at the pixel port", sts_row));
                        end else begin
                            int delay;
                            delay = int'(core_cycle - 1 - row_end_cycle.pop_front());
                            row_delay[int'(sts_row - row_base) - 1] = delay;
                            if (throughput_phase && !core_row_check) begin
                            end else if (in_backlog(int'(sts_row - row_base) - 1)) begin
                                if (delay > worst_backlog_delay)
                                    worst_backlog_delay = delay;
                                if (delay < best_backlog_delay)
                                    best_backlog_delay = delay;
                            end else begin
                                if (throughput_phase && delay > ROW_DELAY_MAX)
                                    fail($sformatf("sts_row moved to %0d %0d core cycles after the row's last beat at the core's rate (%0d to %0d allowed), so the core took more than 512 cycles a row",
                                                   sts_row, delay, ROW_DELAY_MIN, ROW_DELAY_MAX));
                                else if (delay < ROW_DELAY_MIN || delay > ROW_DELAY_MAX)
                                    fail($sformatf("sts_row moved to %0d %0d core cycles after the row's last beat (%0d to %0d allowed)",
                                                   sts_row, delay, ROW_DELAY_MIN, ROW_DELAY_MAX));
                                if (delay > worst_row_delay)
                                    worst_row_delay = delay;
                                if (delay < best_row_delay)
                                    best_row_delay = delay;
                            end
                        end
                    end
                    if (busy_check && int'(sts_row - row_base) < band_rows_total && !sts_busy)
                        fail($sformatf("sts_busy is low at row %0d with band rows still to come", sts_row));
                end
            end
            row_seen = sts_row;

            // Throughput phase
            if (throughput_phase && !throughput_failed && (sts_err[0] || sts_err[2] || sts_err[3])) begin
                fail($sformatf("error 0x%02h in the throughput phase (FIFO overflow, sorter overflow or late crossing)",
                               sts_err));
                throughput_failed = 1'b1;
            end
        end
    end

    // PIXEL-SIDE MONITOR
    always @(posedge clk_pix) begin
        if (pix_valid) begin
            if (first_sample_cycle < 0)
                first_sample_cycle = core_cycle;
            if (pix_sof || pix_sol) begin
                beats_in_row = 1;
                row_start_ns.push_back($realtime);
            end else begin
                beats_in_row++;
            end
            if (beats_in_row == ROW_BEATS && row_delay_check)
                row_end_cycle.push_back(core_cycle);
        end
    end

    // RESETS
    realtime reset_release_ns = -1.0;

    task automatic assert_resets(bit core, bit pix);
        segment++;
        if (pix && !core) begin
            kept_row = sts_row;
            kept_errors = sts_err[6:0];
        end
        if (core)
            rst_core_n = 1'b0;
        if (pix)
            rst_pix_n = 1'b0;
        ready_low_edges = 1 << 30;
        ready_grace_edges = core ? 0 : PIX_READY_DELAY;
        if (core)
            core_reset_edges = 1 << 30;
        else if (pix)
            kept_edges = 1 << 30;
        rows_frozen = 1'b1;
        row_end_cycle.delete();
    endtask

    task automatic release_resets(bit core, bit pix);
        if (!core)
            ready_low_edges = PIX_READY_RELEASE;
        else
            ready_low_edges = (pix && PIX_READY_RELEASE > 3) ? PIX_READY_RELEASE : 3;
        ready_grace_edges = 0;
        if (core)
            core_reset_edges = 3;
        else if (pix)
            kept_edges = 3;
        rst_core_n = 1'b1;
        rst_pix_n = 1'b1;
        reset_release_ns = $realtime;
        fork
            begin
                repeat (3) @(posedge clk_core);
                #0.001;
                reload_must_hold = 1'b1;
            end
        join_none
    endtask

    // Assert the chosen resets at once, hold them for the given time and release them together. The host drops its
    // queue, and after the release sends two Restart packets and the reload (every packet, or every packet but the
    // register writes) with its band start held back. The first Restart is offered at the release, so that the first
    // cycle after the reset sees an access.
    task automatic pulse_reset(bit core, bit pix, real length_ns, int reload);
        abort_packets();
        pkt_rule_exempt = 1'b1;
        assert_resets(core, pix);
        #(length_ns);
        queue_restart();
        if (reload > 0) begin
            pkt_hold_band_start = 1'b1;
            queue_packets(reload == 2 ? PACKETS_NO_REGISTERS : PACKETS_ALL);
        end
        release_resets(core, pix);
        offer_packet_now();
    endtask

    // A reset that the host DMA does not see: it keeps offering its word and the words queued behind it
    task automatic pulse_reset_under_traffic(bit core, bit pix, real length_ns);
        assert_resets(core, pix);
        #(length_ns);
        release_resets(core, pix);
    endtask

    // Wait until the DMA has delivered every queued word, within a bound, because a receiver that takes a dropped
    // word for a band start can hold pkt_ready low until that band has run
    task automatic drain_packets(int limit, string label);
        int cycles;
        cycles = 0;
        while ((pkt_queue.size() > 0 || pkt_valid) && cycles < limit) begin
            @(posedge clk_core);
            cycles++;
        end
        if (cycles >= limit) begin
            fail($sformatf("%s: %0d words still queued after %0d core cycles", label, pkt_queue.size(), limit));
            abort_packets();
            pkt_rule_exempt = 1'b1;
        end
    endtask

    // Both resets at the minimum length and the host's Restart packets, so that a run can start a new pass or case
    // from the reset state
    task automatic fresh_start();
        pkt_hold_band_start = 1'b0;
        pkt_hold_band = -1;
        @(negedge clk_core);
        pulse_reset(1'b1, 1'b1, RESET_MIN_NS, 0);
        drain_packets(200, "Restart packets after both resets");
        repeat (8) @(posedge clk_core);
    endtask

    // Both resets from the start of the run, held for the given time with both clocks running. They fall 1 ps after
    // time zero because a two-state simulator sees no edge on a signal that starts low, and flops behind a closed
    // clock gate would then never take their asynchronous reset.
    task automatic initial_reset(real length_ns);
        pix_phase = real'(random_range(1, 12499)) / 1000.0;
        #0.001;
        rst_core_n = 1'b0;
        rst_pix_n = 1'b0;
        clocks_on = 1'b1;
        #(length_ns);
        monitor_on = 1'b1;
        ready_low_edges = 3;
        core_reset_edges = 3;
        rst_core_n = 1'b1;
        rst_pix_n = 1'b1;
        reload_must_hold = 1'b1;
        queue_restart();
        repeat (4) @(posedge clk_core);
    endtask

    // PASSES
    // The pixel stream starts one sensor row (736 core cycles) after a band start has been transferred, the lead
    // time that the interface asks of the host; a frame start then clears the reload request.
    task automatic wait_band_start(int bands_before);
        while (band_starts_sent <= bands_before)
            @(posedge clk_core);
        repeat (736) @(posedge clk_core);
    endtask

    // Stretch the next low half of clk_pix, so that the rise after it comes the given time after a clk_core edge
    task automatic align_pix_phase(real offset);
        real rise;
        real want;
        @(posedge clk_pix);
        rise = $realtime + pix_period;
        want = core_edge_ns + offset + core_period * $ceil((rise - core_edge_ns - offset) / core_period);
        pix_shift = want - rise;
        @(posedge clk_pix);
    endtask

    task automatic start_frame_beats(int first, int count);
        if (stream_phase >= 0.0)
            align_pix_phase(stream_phase);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        rows_frozen = 1'b0;
        row_base = sts_row;
        send_beats(first, count);
    endtask

    // Wait until the run holds at least the given number of records and both the pixel input and the result port
    // have been quiet. A design that drops results stops here after a long quiet time, so that the comparison names
    // the missing records.
    localparam int RESULT_TIMEOUT = 5000;

    task automatic wait_results(int total, int quiet);
        forever begin
            @(posedge clk_core);
            if ((got.size() >= total || core_cycle - last_result_cycle >= RESULT_TIMEOUT)
                && core_cycle - last_result_cycle >= quiet && core_cycle - last_beat_cycle >= quiet && !res_valid)
                break;
        end
    endtask

    // RESULT COMPARISON
    function automatic void select_records(int which, ref logic [127:0] picked[$]);
        picked.delete();
        foreach (got[i])
            if (which < 0 || got_segment[i] == which)
                picked.push_back(got[i]);
    endfunction

    // Multiset difference: entries of a not matched in b, and of b not matched in a
    function automatic void multiset_diff(logic [127:0] a[$], logic [127:0] b[$],
                                          ref logic [127:0] only_a[$], ref logic [127:0] only_b[$]);
        int i;
        int j;
        a.sort();
        b.sort();
        only_a.delete();
        only_b.delete();
        i = 0;
        j = 0;
        while (i < a.size() || j < b.size()) begin
            if (j >= b.size() || (i < a.size() && a[i] < b[j])) begin
                only_a.push_back(a[i]);
                i++;
            end else if (i >= a.size() || b[j] < a[i]) begin
                only_b.push_back(b[j]);
                j++;
            end else begin
                i++;
                j++;
            end
        end
    endfunction

    function automatic void show_records(string label, logic [127:0] list[$]);
        foreach (list[i])
            if (i < 8)
                $display("  %s: %032h (last row %0d, area %0d, apertures %0d/%0d)", label, list[i],
                         list[i][127:112], list[i][39:24], list[i][8:0], list[i][17:9]);
        if (list.size() > 8)
            $display("  %s: %0d more", label, list.size() - 8);
    endfunction

    function automatic int overflow_marks(logic [127:0] list[$]);
        int n;
        n = 0;
        foreach (list[i])
            n += int'(list[i][19]);
        return n;
    endfunction

    // Compare records with the expected set as the case's flags ask
    function automatic void check_records(logic [127:0] seen[$], logic [127:0] want[$], string label);
        logic [127:0] missing[$];
        logic [127:0] extra[$];
        if (case_flags[3] && sts_err[6:0] == 7'h00) begin
            $display("%s: the case breaks a host rule, but no error was flagged, so the results are compared", label);
        end else if (case_flags[3]) begin
            $display("%s: %0d results, not compared, because the case breaks a host rule", label, seen.size());
            return;
        end else if (case_flags[1]) begin
            if (seen.size() < count_min || seen.size() > count_max)
                fail($sformatf("%s: %0d results, %0d to %0d expected", label, seen.size(), count_min, count_max));
            return;
        end
        multiset_diff(want, seen, missing, extra);
        if (missing.size() == 0 && extra.size() == 0)
            return;
        if (overflow_marks(seen) != overflow_marks(want))
            fail($sformatf("%s: %0d results carry the overflow mark, %0d expected", label, overflow_marks(seen),
                           overflow_marks(want)));
        fail($sformatf("%s: %0d results, %0d expected, %0d missing, %0d unexpected", label, seen.size(), want.size(),
                       missing.size(), extra.size()));
        show_records("missing", missing);
        show_records("unexpected", extra);
    endfunction

    function automatic void check_subset(logic [127:0] seen[$], string label);
        logic [127:0] missing[$];
        logic [127:0] extra[$];
        if (case_flags[1] || case_flags[3])
            return;
        multiset_diff(expected, seen, missing, extra);
        if (extra.size() != 0) begin
            fail($sformatf("%s: %0d results that the case does not hold", label, extra.size()));
            show_records("unexpected", extra);
        end
    endfunction

    // Expected records of blobs closed by the end of stream row "row" - 1 in a single-frame case
    function automatic void closed_before(int row, ref logic [127:0] picked[$]);
        picked.delete();
        foreach (expected[i])
            if (int'(expected[i][127:112]) <= row - 2)
                picked.push_back(expected[i]);
    endfunction

    // LATENCY OF LONE RESULTS
    // Every lone result over 24 cycles fails the run, whatever its closing row holds, and FIGURE result_latency gives
    // the worst of the run
    int worst_latency = -1;
    int lone_results = 0;
    int latency_misses = 0;
    int last_latency = -1;    // the last lone result measured

    task automatic measure_latency(int which);
        foreach (got[i]) begin
            int last_row;
            int closing;
            longint start;
            bit alone;
            int latency;
            if (got_segment[i] != which)
                continue;
            last_row = int'(got[i][127:112]);
            if (records_with_last_row(last_row) != 1)
                continue;
            closing = closing_row(last_row);
            if (closing < 0)
                continue;
            start = -1;
            foreach (update_value[u])
                if (update_value[u] == closing + 1)
                    start = update_cycle[u];
            if (start < 0)
                continue;
            alone = 1'b1;
            foreach (got[j])
                if (j != i && got_cycle[j] >= start && got_cycle[j] <= got_cycle[i])
                    alone = 1'b0;
            if (!alone)
                continue;
            lone_results++;
            latency = int'(got_cycle[i] - start);
            last_latency = latency;
            if (latency > worst_latency)
                worst_latency = latency;
            if (latency <= LATENCY_LIMIT) begin
                $display("lone result of last row %0d: %0d core cycles after the row update, checked against %0d",
                         last_row, latency, LATENCY_LIMIT);
            end else begin
                latency_misses++;
                fail($sformatf("lone result of last row %0d left %0d core cycles after the update of sts_row for its closing row (%0d allowed)%s",
                               last_row, latency, LATENCY_LIMIT,
                               beyond_rate(closing) ? ", a row beyond 0.7 runs and joins a group" : ""));
            end
        end
    endtask

    // PACE OF RESULTS FROM ONE ROW END
    // With res_ready high and no runs in the closing row or behind it, the records of the blobs that one row end closes
    // are read one every 4 cycles, so each of their results must leave at most 4 cycles after the one before.
    function automatic void check_result_pace(int which);
        longint cycles[int][$];
        int bursts;
        bursts = 0;
        foreach (got[i])
            if (got_segment[i] == which)
                cycles[int'(got[i][127:112])].push_back(got_cycle[i]);
        foreach (cycles[row]) begin
            string gaps;
            int widest;
            if (cycles[row].size() < 2)
                continue;
            bursts++;
            cycles[row].sort();
            gaps = "";
            widest = 0;
            for (int k = 1; k < cycles[row].size(); k++) begin
                int gap;
                gap = int'(cycles[row][k] - cycles[row][k - 1]);
                gaps = {gaps, $sformatf(" %0d", gap)};
                if (gap > widest)
                    widest = gap;
            end
            $display("results of last row %0d: %0d, core cycles apart:%s", row, cycles[row].size(), gaps);
            if (widest > RESULT_PACE)
                fail($sformatf("results of blobs with last row %0d left up to %0d core cycles apart, one every %0d expected",
                               row, widest, RESULT_PACE));
        end
        if (bursts == 0)
            fail("no row end closed two or more blobs");
    endfunction

    // END OF CASE CHECKS
    function automatic string error_names(logic [6:0] bits);
        string names;
        string each[7] = '{"FIFO overflow", "row length", "sorter overflow", "late crossing", "late band",
                           "malformed packet", "label overflow"};
        names = "";
        for (int i = 0; i < 7; i++)
            if (bits[i])
                names = {names, names == "" ? "" : ", ", each[i]};
        return names == "" ? "none" : names;
    endfunction

    // A case outside the host rules must show at least its own errors, and may show what follows from them. A case
    // whose errors are those of lost beats alone may also lose none, and its results are then compared exactly.
    task automatic check_status(logic [6:0] errors, string label);
        if (case_flags[3] && sts_err[6:0] == 7'h00 && (errors & ~7'h03) == 7'h00)
            $display("%s: no beat lost, where the case allows errors 0x%02h", label, errors);
        else if (case_flags[3] && (sts_err[6:0] & errors) !== errors)
            fail($sformatf("%s: sticky errors 0x%02h, 0x%02h at least expected", label, sts_err[6:0], errors));
        else if (case_flags[3] && sts_err[6:0] !== errors)
            $display("%s: sticky errors 0x%02h, beyond the case's 0x%02h", label, sts_err[6:0], errors);
        else if (sts_err[6:0] !== errors)
            fail($sformatf("%s: sticky errors 0x%02h, 0x%02h expected (%s differing)", label, sts_err[6:0], errors,
                           error_names(sts_err[6:0] ^ errors)));
        if (sts_err[7])
            fail($sformatf("%s: the reload request is still set", label));
    endtask

    task automatic check_idle(string label);
        if (!case_flags[3] && band_rows_total == case_rows && row_is_dark(case_rows - 1) && sts_busy)
            fail($sformatf("%s: sts_busy is high with every band row taken, every blob closed and every result out", label));
    endtask

    // Clear the given sticky errors through ERR_CLEAR and check that only those clear
    task automatic clear_errors(logic [6:0] bits);
        logic [6:0] previous;
        previous = sts_err[6:0];
        queue_register_write(8'h01, {25'd0, bits});
        wait_packets_sent();
        repeat (8) @(posedge clk_core);
        if (sts_err[6:0] !== (previous & ~bits))
            fail($sformatf("ERR_CLEAR 0x%02h turned errors 0x%02h into 0x%02h", bits, previous, sts_err[6:0]));
    endtask

    // TESTS
    // One pass of a case from reset: every packet, then every beat at the pixel clock's own period. A held beat
    // starts a band whose start the bench keeps back until the band before it has ended, with the beats paused
    // there, so that the band starts with no band active.
    task automatic run_case(int lost_beat, int held_beat);
        int bands_before;
        int held_row;
        int held_band;
        int first_row;
        logic [65:0] burst[$];
        logic [127:0] seen[$];
        int earlier;
        earlier = got.size();
        bands_before = band_starts_sent;
        busy_check = 1'b1;
        if (held_beat >= 0) begin
            held_row = -1;
            foreach (row_first_beat[r])
                if (row_first_beat[r] == held_beat)
                    held_row = r;
            held_band = -1;
            first_row = 0;
            foreach (band_rows[b]) begin
                if (first_row == held_row && b > 0)
                    held_band = b;
                first_row += band_rows[b];
            end
            if (held_band < 0)
                fail($sformatf("event beat %0d of %s starts no band after the first", held_beat, case_name));
            pkt_hold_band = band_starts_offered + held_band;
        end
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        if (held_beat >= 0) begin
            start_frame_beats(0, held_beat);
            while (int'(sts_row - row_base) < held_row)
                @(posedge clk_core);
            repeat (40) @(posedge clk_core);
            if (band_starts_sent != bands_before + held_band)
                fail($sformatf("%0d band starts sent before the held one, %0d expected", band_starts_sent - bands_before,
                               held_band));
            $display("band %0d held back until row %0d was taken", held_band, held_row - 1);
            pkt_hold_band = -1;
            wait_band_start(bands_before + held_band);
            send_beats(held_beat, beat_count - held_beat);
        end else if (lost_beat < 0) begin
            start_frame_beats(0, beat_count);
        end else begin
            start_frame_beats(0, lost_beat - PIXEL_FIFO_WORDS);
            for (int i = lost_beat - PIXEL_FIFO_WORDS; i <= lost_beat; i++)
                burst.push_back(pix_file[i + 1]);
            overflow_burst(burst);
            send_beats(lost_beat + 1, beat_count - lost_beat - 1);
        end
        wait_packets_sent();
        wait_results(earlier + (case_flags[0] ? expected.size() : 0), 1500);
        select_records(segment, seen);
        check_records(seen, expected, {"case ", case_name});
        if (sts_row !== case_rows[15:0] && !case_flags[3])
            fail($sformatf("sts_row is %0d after %0d rows", sts_row, case_rows));
    endtask

    task automatic test_workload();
        int split;
        int from_ns;
        int phase_rows;
        int rows;
        int row_cycles;
        longint last_update;
        int first_index;
        int bands_before;
        logic [127:0] seen[$];
        split = (event_beat != 32'hFFFF_FFFF) ? int'(event_beat) : beat_count - 32 * ROW_BEATS;
        phase_rows = split / ROW_BEATS;
        busy_check = 1'b1;
        row_delay_check = 1'b1;
        bands_before = band_starts_sent;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);

        // Power workload at both clocks' own periods
        from_ns = $rtoi($realtime);
        $display("FIGURE power_from_ns %0d", from_ns);
        start_frame_beats(0, split);
        while (sts_row != phase_rows[15:0])
            @(posedge clk_core);
        repeat (40) @(posedge clk_core);
        $display("FIGURE power_to_ns %0d", $rtoi($realtime));
        $display("phase 1: %0d rows, sts_row delay %0d to %0d core cycles", phase_rows, best_row_delay,
                 worst_row_delay);

        // Throughput with clk_pix at the core's period and beats back to back. A core that needs more than 512
        // cycles a row falls behind the beats by the difference on every row, and the group FIFO can hide that
        // over these rows. The core's own cycles per row are therefore taken from the first beat of the phase to
        // the update for its last row, less the delay of a row that the core kept up with (the worst of phase 1).
        set_pix_period(core_period);
        throughput_phase = 1'b1;
        first_index = update_value.size();
        first_sample_cycle = -1;
        send_beats(split, beat_count - split);
        while (sts_row != case_rows[15:0])
            @(posedge clk_core);
        @(posedge clk_core);
        rows = update_value.size() - first_index;
        last_update = update_cycle[update_value.size() - 1];
        if (rows < 32) begin
            fail($sformatf("the throughput phase has %0d rows, 32 or more needed", rows));
        end else begin
            row_cycles = int'((last_update - first_sample_cycle + 1 - worst_row_delay + rows / 2) / rows);
            $display("FIGURE row_cycles %0d", row_cycles);
            $display("phase 2: %0d rows, last update %0d core cycles after the last beat", rows,
                     last_update - first_sample_cycle + 1 - ROW_BEATS * rows);
            if (row_cycles > ROW_CYCLES_LIMIT)
                fail($sformatf("the core needs %0d cycles a row at its own rate, %0d allowed", row_cycles,
                               ROW_CYCLES_LIMIT));
        end
        wait_packets_sent();
        wait_results(expected.size(), 1000);
        throughput_phase = 1'b0;
        set_pix_period(PIX_PERIOD_NOMINAL);

        select_records(segment, seen);
        check_records(seen, expected, "workload");
        measure_latency(segment);
        if (lone_results == 0)
            fail("no lone result to measure the latency on");
        if (sts_row !== case_rows[15:0])
            fail($sformatf("sts_row is %0d after %0d rows", sts_row, case_rows));
        check_status(case_errors, "workload");
        check_idle("workload");
    endtask

    // Stream row of a band's middle, away from the case's first and last rows
    function automatic int middle_row(bit lone);
        int first;
        first = 0;
        foreach (band_rows[b]) begin
            for (int r = first + 2; r < first + band_rows[b] - 1 && r < case_rows - 2; r++)
                if (!lone || records_with_last_row(r - 2) == 1)
                    return r;
            first += band_rows[b];
        end
        return -1;
    endfunction


    // Traffic of the current pass up to the given beat, then a reset at a random point of that clk_pix cycle while
    // beats keep coming, then a frame start while no band is active. Both are dropped. The reload's band start is
    // held back until this is over.
    bit stream_done;
    bit split_record;

    task automatic reset_in_traffic(bit core, bit pix, int beat, int reload);
        int base;
        base = beats_driven;
        stream_done = 1'b0;
        fork
            begin
                start_frame_beats(0, beat + 40);
                stream_done = 1'b1;
            end
        join_none
        while (beats_driven - base < beat)
            @(posedge clk_pix);
        #(real'(random_range(0, 12000)) / 1000.0);
        split_record = expect_last;
        pulse_reset(core, pix, RESET_MIN_NS, reload);
        wait (stream_done);
        send_beats(0, 16);
        repeat (20) @(posedge clk_core);
    endtask

    task automatic start_reload(int rows);
        int bands_before;
        bands_before = band_starts_sent;
        pkt_hold_band_start = 1'b0;
        wait_band_start(bands_before);
        start_frame_beats(0, rows < case_rows ? row_first_beat[rows] : beat_count);
    endtask

    // Rows of a pass: the whole case, or the workload's first part, whose last row is dark
    function automatic int pass_rows();
        if (case_name == "workload" && event_beat != 32'hFFFF_FFFF)
            return int'(event_beat) / ROW_BEATS;
        return case_rows;
    endfunction

    function automatic void pass_expected(int rows, ref logic [127:0] picked[$]);
        if (rows < case_rows)
            closed_before(rows, picked);
        else
            picked = expected;
    endfunction

    // Core reset in mid-row, at the minimum length, with an access offered at its release
    task automatic core_reset_in_row();
        int row;
        int beat;
        int bands_before;
        int earlier;
        int first_segment;
        logic [127:0] seen[$];
        row = middle_row(1'b0);
        if (row < 0)
            row = case_rows / 2;
        beat = row_first_beat[row] + random_range(64, 448);
        $display("core reset at beat %0d (row %0d)", beat, row);
        busy_check = 1'b1;
        first_segment = segment;
        bands_before = band_starts_sent;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        reset_in_traffic(1'b1, 1'b0, beat, 1);
        if (sts_row !== 16'd0 || sts_err !== 8'h80)
            fail($sformatf("after the core reset and the dropped beats: sts_row %0d, sts_err 0x%02h (0, 0x80 expected)",
                           sts_row, sts_err));
        earlier = got.size();
        start_reload(case_rows);
        wait_packets_sent();
        wait_results(earlier + expected.size(), 1500);
        select_records(first_segment, seen);
        check_subset(seen, "results before the core reset");
        select_records(first_segment + 1, seen);
        check_records(seen, expected, "results after the core reset");
        if (sts_row !== case_rows[15:0])
            fail($sformatf("sts_row is %0d after %0d rows since the core reset", sts_row, case_rows));
        check_status(case_errors, "reset_core");
    endtask

    // RESETS UNDER PACKET TRAFFIC
    // Queue position of the first edge record packet's header among the case's packets
    function automatic int first_edge_header();
        bit header;
        int position;
        header = 1'b1;
        position = 0;
        for (int i = 1; i <= pkt_count; i++) begin
            if (header && pkt_file[i][63:60] == 4'd2)
                return position;
            if (!(header && pkt_file[i][63:60] == 4'd5))
                position++;
            header = pkt_file[i][64];
        end
        return -1;
    endfunction

    // After a reset that the DMA did not see: its words delivered, then the Restart packets, the reload without
    // register writes, and one pass of the case
    task automatic reload_after_dropped_words(bit core, string label);
        int rows;
        int bands_before;
        int earlier;
        logic [15:0] rows_before;
        logic [127:0] seen[$];
        logic [127:0] want[$];
        logic [6:0] held;
        held = core ? 7'h00 : 7'h20;
        drain_packets(4000, {label, ": the DMA's words after the reset"});
        repeat (8) @(posedge clk_core);
        if (sts_err[6:0] !== held)
            fail($sformatf("%s: sticky errors 0x%02h after the dropped words, 0x%02h expected", label, sts_err[6:0],
                           held));
        rows = pass_rows();
        pass_expected(rows, want);
        rows_before = sts_row;
        earlier = got.size();
        bands_before = band_starts_sent;
        queue_restart();
        queue_packets(PACKETS_NO_REGISTERS);
        wait_band_start(bands_before);
        start_frame_beats(0, rows < case_rows ? row_first_beat[rows] : beat_count);
        while (sts_row != 16'(rows_before + rows))
            @(posedge clk_core);
        wait_results(earlier + want.size(), 1500);
        select_records(segment, seen);
        check_records(seen, want, {label, ": results of the reload"});
        check_status(case_errors | held, label);
    endtask

    // The case's packets and stale words behind them (a THRESHOLD write, and for a pixel reset an ERR_CLEAR of
    // the malformed-packet error) are queued, and the reset falls at a random point of the cycle after the fourth
    // word of the first edge record packet. The reload carries no register write, so a dropped word that changed
    // THRESHOLD or the errors shows in the results or the status.
    task automatic reset_in_edge_packet(bit core, bit pix);
        int header;
        int base;
        string label;
        label = core ? "core reset in an edge record packet" : "pixel reset in an edge record packet";
        header = first_edge_header();
        if (header < 0)
            fail($sformatf("case %s has no edge record packet", case_name));
        if (core && case_threshold != 8'h80)
            fail($sformatf("case %s writes THRESHOLD, which a reload without register writes loses", case_name));
        if (!core)
            queue_word(1'b1, MALFORMED_HEADER, 1'b1);
        drain_packets(2000, {label, ": the words before the cut"});
        base = pkt_words_sent;
        queue_packets(PACKETS_ALL);
        if (!core)
            queue_word(1'b1, CLEAR_MALFORMED_HEADER, 1'b1);
        queue_word(1'b1, STALE_THRESHOLD_HEADER, 1'b1);
        while (pkt_words_sent < base + header + 4)
            @(posedge clk_core);
        #(real'(random_range(0, 8000)) / 1000.0);
        $display("%s: reset after word %0d of the queue, whose first edge record packet starts at word %0d", label,
                 pkt_words_sent - base, header);
        pulse_reset_under_traffic(core, pix, RESET_MIN_NS);
        reload_after_dropped_words(core, label);
    endtask

    // A stale THRESHOLD write offered when the core reset falls, just before the edge that would take it. Taken
    // before the reset it is cleared with the registers, and offered after it it is dropped.
    task automatic core_reset_in_register_write();
        real lead;
        drain_packets(2000, "core reset in a register write: the words before it");
        lead = real'(random_range(10, 3000)) / 1000.0;
        @(negedge clk_core);
        queue_word(1'b1, STALE_THRESHOLD_HEADER, 1'b1);
        @(posedge clk_core);
        #(core_period - lead);
        $display("core reset %0.3f ns before the edge that would take a register write", lead);
        pulse_reset_under_traffic(1'b1, 1'b0, RESET_MIN_NS);
        reload_after_dropped_words(1'b1, "core reset in a register write");
    endtask

    task automatic test_reset_core();
        reset_in_edge_packet(1'b1, 1'b0);
        core_reset_in_register_write();
        core_reset_in_row();
        reset_beat_window(1'b1, 1'b0);
    endtask

    // PIXEL RESET AGAINST PACKET WORDS
    // Single-word packets set and clear the malformed-packet error in turn, so sts_err[5] shows the last one carried
    // out. rst_pix_n falls a little before a clk_core edge of the stream. Every word transferred before the release
    // must be carried out, and the rest of the stream, which the DMA goes on delivering, is dropped up to the host's
    // Restart packets.
    localparam int WORD_TRIALS = 12;
    real word_reset_lead_ns[6] = '{0.01, 0.1, 0.4, 1.0, 2.0, 3.5};

    task automatic word_reset_trial(int edge_index, real lead, real period);
        bit state;
        bit want;
        int first;
        int taken;
        int dropped;
        logic [6:0] others;
        state = sts_err[5];
        others = sts_err[6:0] & ~7'h20;
        first = accepted_word.size();
        @(negedge clk_core);
        for (int i = 0; i < 8; i++)
            queue_word(1'b1, (state ^ i[0]) ? CLEAR_MALFORMED_HEADER : MALFORMED_HEADER, 1'b1);
        @(posedge clk_core);
        repeat (edge_index - 1)
            @(posedge clk_core);
        #(period - lead);
        pulse_reset_under_traffic(1'b0, 1'b1, RESET_MIN_NS);
        drain_packets(200, "pixel reset in register writes: the stream");
        queue_restart();
        drain_packets(200, "pixel reset in register writes: the Restart packets");
        repeat (12) @(posedge clk_core);

        want = state;
        taken = 0;
        dropped = 0;
        for (int i = first; i < accepted_word.size(); i++) begin
            if (accepted_ns[i] < reset_release_ns) begin
                taken++;
                if (accepted_word[i][63:0] == MALFORMED_HEADER)
                    want = 1'b1;
                else if (accepted_word[i][63:0] == CLEAR_MALFORMED_HEADER)
                    want = 1'b0;
            end else if (accepted_word[i][63:0] != RESTART_HEADER) begin
                dropped++;
            end
        end
        $display("pixel reset %0.2f ns before edge %0d of the stream: %0d words taken before the release, %0d after it",
                 lead, edge_index, taken, dropped);
        if (sts_err[5] !== want)
            fail($sformatf("pixel reset %0.2f ns before edge %0d: sts_err[5] is %0b after %0d words taken, %0b expected",
                           lead, edge_index, sts_err[5], taken, want));
        if ((sts_err[6:0] & ~7'h20) !== others || !sts_err[7])
            fail($sformatf("pixel reset %0.2f ns before edge %0d: sts_err 0x%02h, 0x%02h with the reload request expected",
                           lead, edge_index, sts_err, {1'b1, others | (7'(want) << 5)}));

        // Out of the drop state
        queue_word(1'b1, want ? CLEAR_MALFORMED_HEADER : MALFORMED_HEADER, 1'b1);
        drain_packets(200, "pixel reset in register writes: the word after the Restart packets");
        repeat (12) @(posedge clk_core);
        if (sts_err[5] !== !want)
            fail($sformatf("pixel reset %0.2f ns before edge %0d: the word after the Restart packets was not carried out",
                           lead, edge_index));
    endtask

    task automatic pixel_reset_in_register_writes();
        realtime first_edge;
        real period;
        drain_packets(2000, "pixel reset in register writes: the words before it");
        @(posedge clk_core);
        first_edge = $realtime;
        @(posedge clk_core);
        period = $realtime - first_edge;
        kept_mask = 7'h5F;
        for (int k = 0; k < WORD_TRIALS; k++)
            word_reset_trial(1 + k % 4, word_reset_lead_ns[k % 6], period);
        kept_mask = 7'h7F;
    endtask

    // REGISTER WRITE AT THE EDGES OF A PIXEL RESET
    // THRESHOLD holds 0x60, and a write of 0xA0 is offered first at clk_core edge k, counted from the first edge after
    // rst_pix_n falls (edge 0 is the last one before it). A write transferred before the release must be carried
    // out, and one that pkt_ready holds back is dropped after the release with the cut packet. A band of three rows
    // with no records then carries a frame whose only pixel above 0 is 0x80 at pixel 100 of row 0, which is lit, a
    // blob of area 1, only while THRESHOLD holds 0x60.
    localparam logic [63:0] THRESHOLD_LOW_HEADER = {4'd1, 4'd0, 8'h00, 16'd0, 32'h60};
    localparam logic [63:0] THRESHOLD_HIGH_HEADER = {4'd1, 4'd0, 8'h00, 16'd0, 32'hA0};
    localparam int WRITE_EDGE_LAST = 4;

    task automatic register_write_edge_trial(int write_edge);
        int first_word;
        int first_result;
        int bands_before;
        int taken_edge;
        bit taken;
        realtime fall_ns;
        logic [6:0] errors;
        logic [63:0] data;
        logic [127:0] seen[$];
        logic [127:0] want[$];
        drain_packets(200, "register write at a pixel reset: the words before it");
        queue_word(1'b1, THRESHOLD_LOW_HEADER, 1'b1);
        wait_packets_sent();
        repeat (8) @(posedge clk_core);
        first_word = accepted_word.size();
        errors = sts_err[6:0];

        // The write, and the reset falling between edge 0 and edge 1
        @(negedge clk_core);
        if (write_edge == 0) begin
            queue_word(1'b1, THRESHOLD_HIGH_HEADER, 1'b1);
            offer_packet_now();
        end
        @(posedge clk_core);
        #(real'(random_range(200, 8400)) / 1000.0);
        fall_ns = $realtime;
        fork
            pulse_reset_under_traffic(1'b0, 1'b1, RESET_MIN_NS);
            begin
                if (write_edge > 0) begin
                    repeat (write_edge - 1)
                        @(posedge clk_core);
                    if (write_edge > 1)
                        #0.5;
                    queue_word(1'b1, THRESHOLD_HIGH_HEADER, 1'b1);
                    offer_packet_now();
                end
            end
        join
        drain_packets(200, "register write at a pixel reset: the write");

        taken = 1'b0;
        taken_edge = -1;
        for (int i = first_word; i < accepted_word.size(); i++)
            if (accepted_word[i][63:0] == THRESHOLD_HIGH_HEADER && accepted_ns[i] < reset_release_ns) begin
                taken = 1'b1;
                taken_edge = accepted_ns[i] < fall_ns ? 0 : int'($ceil((accepted_ns[i] - fall_ns) / core_period));
            end
        if (taken && taken_edge != write_edge)
            fail($sformatf("the THRESHOLD write offered first at clk_core edge %0d was transferred at edge %0d",
                           write_edge, taken_edge));
        if (taken)
            $display("THRESHOLD write offered at clk_core edge %0d of a pixel reset: transferred before the release",
                     write_edge);
        else
            $display("THRESHOLD write offered at clk_core edge %0d of a pixel reset: held back by pkt_ready low, dropped after the release",
                     write_edge);

        // The frame that shows the value
        first_result = got.size();
        bands_before = band_starts_sent;
        queue_restart();
        queue_word(1'b1, {4'd4, 34'd0, 10'd0, 6'd0, 10'd2}, 1'b1);
        wait_band_start(bands_before);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        rows_frozen = 1'b0;
        for (int i = 0; i < 3 * ROW_BEATS; i++) begin
            data = (i == 12) ? 64'h0000_0080_0000_0000 : 64'd0;
            drive_beat(make_beat(i == 0, i % ROW_BEATS == 0 && i > 0, data));
        end
        drive_gap(1);
        wait_results(first_result, 300);
        for (int i = first_result; i < got.size(); i++)
            seen.push_back(got[i]);
        if (!taken)
            want.push_back({16'd0, 16'd0, 16'd0, 16'd1600, 8'd0, 16'd0, 16'd1, 24'd0});
        if (seen.size() != want.size() || (want.size() == 1 && seen[0] !== want[0])) begin
            if (taken)
                fail($sformatf("a THRESHOLD write of 0xA0 transferred at clk_core edge %0d after rst_pix_n fell was lost: pixel 100 at 0x80 gave %0d result(s), none expected",
                               write_edge, seen.size()));
            else
                fail($sformatf("THRESHOLD after a write held back at clk_core edge %0d of a pixel reset: %0d result(s) where the blob of pixel 100 was expected",
                               write_edge, seen.size()));
            show_records("seen", seen);
            show_records("expected", want);
        end
        if (sts_err !== {1'b0, errors})
            fail($sformatf("sts_err 0x%02h after the frame that follows the pixel reset, 0x%02h expected", sts_err,
                           {1'b0, errors}));
    endtask

    task automatic pixel_reset_register_edges();
        for (int k = 0; k <= WRITE_EDGE_LAST; k++)
            register_write_edge_trial(k);
    endtask

    // A malformed packet ahead of the case gives a sticky error that the pixel reset must keep. The row that closes
    // exactly one blob is followed by the reset, and res_ready falls after that record's first beat, so that the
    // record is split across the reset.
    task automatic pixel_reset_in_row();
        int rows;
        int row;
        int beat;
        int bands_before;
        logic [6:0] errors;
        logic [127:0] seen[$];
        logic [127:0] want[$];
        logic [127:0] closed[$];
        if (frames != 1)
            fail($sformatf("reset_pix needs a single-frame case, %s has %0d frames", case_name, frames));
        rows = pass_rows();
        row = middle_row(1'b1);
        if (row < 0 || row > rows - 3) begin
            $display("note: no band row of %s closes exactly one blob, so no record is split by the reset", case_name);
            row = middle_row(1'b0);
        end
        if (row < 0)
            row = case_rows / 2;
        beat = row_first_beat[row] + ROW_BEATS / 2;
        if (case_threshold == 8'h80)
            $display("note: %s keeps THRESHOLD at its reset value, so its survival is not seen", case_name);
        $display("pixel reset at beat %0d (row %0d)", beat, row);
        errors = case_errors | 7'h20;
        busy_check = 1'b1;
        bands_before = band_starts_sent;
        queue_word(1'b1, MALFORMED_HEADER, 1'b1);
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        if (!sts_err[5])
            fail("a packet of type 15 did not set the malformed-packet error");
        fork
            begin
                while (beats_driven < row_first_beat[row])
                    @(posedge clk_pix);
                ready_mode = READY_UNTIL_BEAT0;
            end
        join_none
        reset_in_traffic(1'b0, 1'b1, beat, 2);
        $display("a record was %0ssplit by the pixel reset", split_record ? "" : "not ");
        if (sts_row !== row[15:0])
            fail($sformatf("sts_row is %0d after the pixel reset, %0d rows were taken before it", sts_row, row));
        ready_mode = READY_HIGH;
        start_reload(rows);
        while (sts_row != 16'(row + rows))
            @(posedge clk_core);
        closed_before(row, closed);
        pass_expected(rows, want);
        foreach (closed[i])
            want.push_back(closed[i]);
        wait_results(want.size(), 1500);
        select_records(-1, seen);
        check_records(seen, want, "results of the blobs closed before the pixel reset and of the reload");
        check_status(errors, "reset_pix");
        clear_errors(7'h20);
    endtask

    // A pixel reset in mid-frame, after which the host loads and starts a band while the sensor goes on with the frame.
    // Those beats, mostly unlit groups, are dropped under the reload request, which must hold until the next pix_sof,
    // and sts_row counts on from there.
    task automatic pixel_reset_mid_frame();
        int row;
        int bands_before;
        int first_segment;
        int base;
        logic [127:0] seen[$];
        fresh_start();
        case_name = "u_merge";
        load_case(case_name);
        set_watchdog(3.0);
        row = 2;
        busy_check = 1'b1;
        first_segment = segment;
        bands_before = band_starts_sent;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        stream_done = 1'b0;
        base = beats_driven;
        fork
            begin
                start_frame_beats(0, beat_count);
                stream_done = 1'b1;
            end
        join_none
        while (beats_driven - base < row_first_beat[row] + ROW_BEATS / 2)
            @(posedge clk_pix);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS, 1);
        bands_before = band_starts_sent;
        pkt_hold_band_start = 1'b0;
        while (band_starts_sent == bands_before)
            @(posedge clk_core);
        $display("pixel reset in row %0d, band start %0d beats later with %0d beats of the frame still to come", row,
                 beats_driven - base - row_first_beat[row] - ROW_BEATS / 2, beat_count - beats_driven + base);
        if (stream_done)
            fail("the band start after the pixel reset came after the frame's last beat");
        wait (stream_done);
        repeat (40) @(posedge clk_core);
        if (sts_row !== row[15:0] || !sts_err[7])
            fail($sformatf("before the next pix_sof: sts_row %0d, sts_err 0x%02h (%0d and the reload request expected)",
                           sts_row, sts_err, row));
        start_frame_beats(0, beat_count);
        while (sts_row != 16'(row + case_rows))
            @(posedge clk_core);
        wait_results(expected.size(), 1500);
        select_records(first_segment, seen);
        check_subset(seen, "results before the pixel reset in mid-frame");
        select_records(first_segment + 1, seen);
        check_records(seen, expected, "results after the pixel reset in mid-frame");
        check_status(case_errors, "pixel reset in mid-frame");
    endtask

    task automatic test_reset_pix();
        pixel_reset_in_register_writes();
        pixel_reset_in_row();
        fresh_start();
        pixel_reset_register_edges();
        fresh_start();
        reset_in_edge_packet(1'b0, 1'b1);
        reset_beat_window(1'b0, 1'b1);
        pixel_reset_mid_frame();
    endtask

    // Both resets in mid-traffic, then a pixel reset swept across one beat's passage through the pixel FIFO
    localparam int SWEEP_POINTS = 18;
    localparam real SWEEP_STEP_NS = 3.9;
    localparam int SWEEP_BEAT = 96;

    task automatic test_reset_both();
        int row;
        int beat;
        int bands_before;
        int earlier;
        logic [15:0] rows_before;
        logic [127:0] seen[$];
        row = middle_row(1'b0);
        if (row < 0)
            row = case_rows / 2;
        beat = row_first_beat[row] + random_range(64, 448);
        $display("both resets at beat %0d (row %0d)", beat, row);
        bands_before = band_starts_sent;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        reset_in_traffic(1'b1, 1'b1, beat, 1);
        earlier = got.size();
        start_reload(case_rows);
        wait_packets_sent();
        wait_results(earlier + expected.size(), 1000);
        select_records(0, seen);
        check_subset(seen, "results before both resets");
        select_records(1, seen);
        check_records(seen, expected, "results after both resets");
        check_status(case_errors, "both resets");

        for (int k = 0; k < SWEEP_POINTS; k++) begin
            real offset;
            offset = SWEEP_STEP_NS * k + real'(random_range(0, 999)) / 1000.0;
            rows_before = sts_row;
            bands_before = band_starts_sent;
            queue_packets(PACKETS_EDGES);
            wait_band_start(bands_before);
            start_frame_beats(0, SWEEP_BEAT);
            drive_gap(8);
            drive_beat(pix_file[SWEEP_BEAT + 1]);
            stream_done = 1'b0;
            fork
                begin
                    drive_gap(12);
                    stream_done = 1'b1;
                end
            join_none
            #(offset);
            pulse_reset(1'b0, 1'b1, RESET_MIN_NS, 2);
            wait (stream_done);
            repeat (8) @(posedge clk_core);
            if (sts_row !== rows_before)
                fail($sformatf("sweep %0d: sts_row moved from %0d to %0d over the pixel reset", k, rows_before, sts_row));
            earlier = got.size();
            start_reload(case_rows);
            wait_packets_sent();
            wait_results(earlier + expected.size(), 300);
            select_records(segment, seen);
            check_records(seen, expected, $sformatf("pixel reset %0.1f ns after the beat was driven", offset));
            if (sts_row !== 16'(rows_before + case_rows))
                fail($sformatf("sweep %0d: sts_row %0d, %0d expected", k, sts_row, rows_before + case_rows));
            check_status(case_errors, $sformatf("pixel reset %0.1f ns after the beat was driven", offset));
        end
        reset_beat_window(1'b1, 1'b1);
    endtask

    // PIXEL INPUT ACROSS A RESET
    // With no band, no blob and no result, sts_busy is high only while the pixel FIFO holds a beat. A trial either
    // offers beats from a few clk_pix edges before the assertion up to edge 2 after the release, none of which may
    // be taken, or offers one beat at edge 4 after the release alone, which must be taken. In the first case the
    // reset falls with beats in every cycle of their crossing through the pixel FIFO. Edges are counted from the
    // change at the reset pin, and the pulse falls at a different point of the clk_pix cycle in each trial.
    localparam int BEAT_WINDOW_TRIALS = 8;
    localparam int BEAT_WINDOW_CYCLES = 24;

    task automatic reset_beat_window(bit core, bit pix);
        string label;
        label = core ? (pix ? "both resets" : "core reset") : "pixel reset";
        fresh_start();
        for (int k = 0; k < BEAT_WINDOW_TRIALS; k++) begin
            bit late_beat;
            bit busy_seen;
            bit fourth_edge_seen;
            real phase;
            late_beat = k[0];
            phase = pix_period * (real'(k / 2) + real'(random_range(20, 980)) / 1000.0) / 4.0;
            drain_packets(200, {label, " with beats: the Restart packets"});
            repeat (8) @(posedge clk_core);
            if (sts_busy)
                fail($sformatf("%s with beats, trial %0d: sts_busy is high before the trial", label, k));

            // Beats up to the assertion, or none. pix_valid changes at falling clk_pix edges, so that the rising edge
            // at which a beat is offered does not depend on the order of events at that edge.
            @(negedge clk_pix);
            {pix_sof, pix_sol, pix_data} = make_beat(1'b1, 1'b0, {8{8'hFF}});
            pix_valid = !late_beat;
            repeat (3) @(posedge clk_pix);
            #(phase);
            pulse_reset(core, pix, RESET_MIN_NS, 0);

            // Edges 1 to 4 after the release, and sts_busy from the release on
            busy_seen = 1'b0;
            fourth_edge_seen = 1'b0;
            fork
                begin
                    repeat (2) @(posedge clk_pix);
                    @(negedge clk_pix);
                    pix_valid = 1'b0;
                    @(posedge clk_pix);
                    @(negedge clk_pix);
                    pix_valid = late_beat;
                    @(posedge clk_pix);
                    fourth_edge_seen = 1'b1;
                    @(negedge clk_pix);
                    pix_valid = 1'b0;
                end
                begin
                    int cycles;
                    cycles = 0;
                    while (cycles < BEAT_WINDOW_CYCLES) begin
                        @(posedge clk_core);
                        if (late_beat && !fourth_edge_seen) begin
                            if (sts_busy)
                                fail($sformatf("%s at %0.2f ns into a clk_pix cycle: sts_busy is high after the release before any beat was offered",
                                               label, phase));
                        end else begin
                            busy_seen |= sts_busy;
                            cycles++;
                        end
                    end
                end
            join
            if (!late_beat && busy_seen)
                fail($sformatf("%s at %0.2f ns into a clk_pix cycle: a beat offered during the reset or at edge 1 or 2 after its release was taken",
                               label, phase));
            if (late_beat && !busy_seen)
                fail($sformatf("%s at %0.2f ns into a clk_pix cycle: the beat offered at clk_pix edge 4 after the release was not taken",
                               label, phase));
        end
        $display("%s: %0d trials of beats across the reset", label, BEAT_WINDOW_TRIALS);
    endtask

    // Random res_ready with low stretches of up to one row, over the workload's first part
    task automatic test_backpressure();
        int rows;
        int bands_before;
        logic [127:0] seen[$];
        logic [127:0] want[$];
        rows = pass_rows();
        pass_expected(rows, want);
        busy_check = 1'b1;
        ready_stretch_max = 700;
        ready_mode = READY_RANDOM;
        bands_before = band_starts_sent;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        start_frame_beats(0, rows < case_rows ? row_first_beat[rows] : beat_count);
        while (sts_row != rows[15:0])
            @(posedge clk_core);
        wait_results(want.size(), 1500);
        select_records(segment, seen);
        check_records(seen, want, $sformatf("first %0d rows with back-pressure", rows));
        check_status(case_errors, "backpressure");
    endtask

    function automatic logic [65:0] make_beat(logic sof, logic sol, logic [63:0] data);
        return {sof, sol, data};
    endfunction

    // The case, then a pixel FIFO overflow on the last beat of a row and a late band of the bench's own
    task automatic test_errors();
        int first;
        int bands_before;
        logic [65:0] burst[$];
        logic [127:0] seen[$];
        logic [127:0] want[$];
        logic [6:0] lowest;
        run_case(int'(event_beat), -1);
        check_status(case_errors | 7'h01, "errors with a FIFO overflow at the case's event beat");
        clear_errors(7'h01);
        lowest = case_errors & (~case_errors + 7'd1);
        if (lowest != 0)
            clear_errors(lowest);
        clear_errors(7'h7F);

        // One band of two rows and no edges. Beats 510 and 511 of its first row are lit, and only 511 must be lost,
        // which leaves a blob of area 8 that closes at the end of the second, dark row.
        first = got.size();
        bands_before = band_starts_sent;
        queue_word(1'b1, {4'd4, 34'd0, 10'd0, 6'd0, 10'd1}, 1'b1);
        wait_band_start(bands_before);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        for (int i = 0; i < ROW_BEATS - PIXEL_FIFO_WORDS - 1; i++)
            drive_beat(make_beat(i == 0, 1'b0, 64'd0));
        burst.delete();
        for (int i = ROW_BEATS - PIXEL_FIFO_WORDS - 1; i < ROW_BEATS; i++)
            burst.push_back(make_beat(1'b0, 1'b0, i >= ROW_BEATS - 2 ? {8{8'hFF}} : 64'd0));
        overflow_burst(burst);
        for (int i = 0; i < ROW_BEATS; i++)
            drive_beat(make_beat(1'b0, i == 0, 64'd0));
        drive_gap(1);
        wait_results(first + 1, 1500);
        want.delete();
        want.push_back({16'd0, 16'd0, 16'd0, 16'hFF38, 8'd0, 16'd0, 16'd8, 24'd0});
        seen.delete();
        for (int i = first; i < got.size(); i++)
            seen.push_back(got[i]);
        if (seen.size() != 1 || seen[0] !== want[0]) begin
            fail("the FIFO overflow did not drop exactly the row's last beat");
            show_records("seen", seen);
            show_records("expected", want);
        end
        if (sts_err[6:0] !== 7'h03)
            fail($sformatf("sticky errors 0x%02h after a FIFO overflow on a row's last beat, 0x03 expected", sts_err[6:0]));
        clear_errors(7'h7F);

        // Late band: a row with a lit beat and no band, then a band and a dark frame
        first = got.size();
        for (int i = 0; i < ROW_BEATS; i++)
            drive_beat(make_beat(1'b0, i == 0, i == 7 ? {8{8'hFF}} : 64'd0));
        drive_gap(1);
        repeat (20) @(posedge clk_core);
        if (sts_err[7:0] !== 8'h90)
            fail($sformatf("sts_err 0x%02h after a row with no band, 0x90 expected", sts_err));
        reload_must_hold = 1'b1;
        queue_word(1'b1, {4'd4, 34'd0, 10'd0, 6'd0, 10'd0}, 1'b1);
        wait_packets_sent();
        repeat (8) @(posedge clk_core);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        for (int i = 0; i < ROW_BEATS; i++)
            drive_beat(make_beat(i == 0, 1'b0, 64'd0));
        drive_gap(1);
        wait_results(first, 1500);
        if (got.size() != first)
            fail($sformatf("%0d results from the row that had no band", got.size() - first));
        if (sts_err !== 8'h10)
            fail($sformatf("sts_err 0x%02h after the reload frame, 0x10 expected", sts_err));
        clear_errors(7'h10);
    endtask

    // ROW-END MERGE
    // A U of two arms 10 pixels wide and 2 apart, drawn by the bench on a band of 8 rows with no edges. Its bottom
    // run (x = 4,070 to 4,091, row 3) is the last run of its row and joins the arms, so the union is still in
    // flight when the row ends. The right arm goes on to row 6, and exactly one blob must come out.
    function automatic bit merge_lit(int row, int x);
        case (row)
            1, 2: return (x >= 4070 && x <= 4079) || (x >= 4082 && x <= 4091);
            3: return x >= 4070 && x <= 4091;
            4, 5, 6: return x >= 4082 && x <= 4091;
            default: return 1'b0;
        endcase
    endfunction

    task automatic test_row_end_merge();
        int first;
        int bands_before;
        int area;
        longint x_sum;
        logic [63:0] data;
        logic [127:0] seen[$];
        logic [127:0] want[$];
        area = 0;
        x_sum = 0;
        for (int row = 0; row < 8; row++)
            for (int x = 0; x < 4096; x++)
                if (merge_lit(row, x)) begin
                    area++;
                    x_sum += x;
                end
        want.push_back({16'd6, 16'd0, 16'd0, 16'(16 * x_sum / area), 8'd0, 16'd0, 16'(area), 24'd0});

        first = got.size();
        bands_before = band_starts_sent;
        queue_word(1'b1, {4'd4, 34'd0, 10'd0, 6'd0, 10'd7}, 1'b1);
        wait_band_start(bands_before);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        rows_frozen = 1'b0;
        for (int row = 0; row < 8; row++)
            for (int beat = 0; beat < ROW_BEATS; beat++) begin
                for (int i = 0; i < 8; i++)
                    data[8 * i +: 8] = merge_lit(row, 8 * beat + i) ? 8'hFF : 8'h00;
                drive_beat(make_beat(row == 0 && beat == 0, row > 0 && beat == 0, data));
            end
        drive_gap(1);
        wait_results(first + 1, 1500);
        for (int i = first; i < got.size(); i++)
            seen.push_back(got[i]);
        if (seen.size() != 1 || seen[0] !== want[0]) begin
            fail("a merge in the last run of a row did not give exactly one blob");
            show_records("seen", seen);
            show_records("expected", want);
        end
        if (sts_row !== 16'd8 || sts_err !== 8'h00)
            fail($sformatf("row-end merge: sts_row %0d, sts_err 0x%02h (8, 0x00 expected)", sts_row, sts_err));
    endtask

    // Any other case: one pass, with the latency of lone results and the sts_row delay where the case allows
    task automatic test_case();
        bit timed;
        bit at_core;
        int first_update;
        timed = frames == 1 && case_flags[0];
        at_core = core_rate || case_flags[7];
        row_delay_check = case_name inside {"u_merge", "latency", "label_pool_lone", "wide_run_teeth", "wide_run_half",
                                            "whole_row_drop", "drop_both_ends", "pads_spaced"};
        row_delay_check |= case_name inside {"find_hop", "big_blob"};
        row_delay_check |= case_flags[5];
        core_row_check = at_core && case_flags[5];
        best_row_delay = 1 << 30;
        worst_row_delay = 0;
        best_backlog_delay = 1 << 30;
        worst_backlog_delay = 0;
        first_update = update_value.size();
        row_delay.delete();
        if (at_core && case_flags[8])
            backlog_rows = core_backlog_rows;
        if (at_core) begin
            set_pix_period(core_period);
            throughput_phase = 1'b1;
        end
        first_sample_cycle = -1;
        run_case(-1, event_beat != 32'hFFFF_FFFF ? int'(event_beat) : -1);
        if (at_core) begin
            string cycles;
            cycles = "";
            for (int u = first_update; u < update_value.size(); u++)
                cycles = {cycles, $sformatf(" %0d", update_cycle[u] - (u == first_update ? first_sample_cycle - 1
                                                                                         : update_cycle[u - 1]))};
            $display("core cycles of each row at the core's rate:%s", cycles);
            throughput_phase = 1'b0;
            set_pix_period(PIX_PERIOD_NOMINAL);
            check_pace();
        end
        if (case_flags[5] && worst_row_delay > 0)
            $display("sts_row delay after the row's last beat: %0d to %0d core cycles", best_row_delay, worst_row_delay);
        if (case_flags[5] && worst_backlog_delay > 0)
            $display("sts_row delay after the last beat of a row that ends inside a backlog: %0d to %0d core cycles",
                     best_backlog_delay, worst_backlog_delay);
        if (timed) begin
            measure_latency(segment);
            $display("lone results: %0d, most core cycles from the row update: %0d", lone_results, worst_latency);
        end
        if (case_name == "latency" && lone_results == 0)
            fail("the latency case gave no lone result");
        if (case_flags[10])
            check_result_pace(segment);
        check_status(case_errors, case_name);
        check_idle(case_name);
        row_delay_check = 1'b0;
        core_row_check = 1'b0;
    endtask

    // A core that keeps up moves sts_row as soon after a row's last beat as after the last beat of the row before,
    // where the row repeats the row before
    function automatic void check_pace();
        string delays;
        delays = "";
        foreach (row_delay[y])
            delays = {delays, $sformatf(" %0d", row_delay[y])};
        if (paced_rows != 0)
            $display("sts_row delay after each row's last beat at the core's rate:%s", delays);
        for (int y = 1; y < 32; y++) begin
            if (!paced_rows[y])
                continue;
            if (!row_delay.exists(y) || !row_delay.exists(y - 1))
                fail($sformatf("no sts_row delay measured for row %0d or the row before", y));
            else if (row_delay[y] > row_delay[y - 1] + PACE_SLACK)
                fail($sformatf("sts_row moved %0d core cycles after row %0d's last beat and %0d after row %0d's, so the core took more than 512 cycles for a row that repeats the row before",
                               row_delay[y], y, row_delay[y - 1], y - 1));
        end
    endfunction

    // A case with bit 4 of its flags runs three times, with the beats at phases of clk_pix a third of the core period
    // apart, and one with bit 6 four times, a quarter apart
    task automatic test_case_phases();
        real base;
        int phases;
        if (!case_flags[4] && !case_flags[6]) begin
            test_case();
            return;
        end
        phases = case_flags[6] ? 4 : 3;
        base = core_period * real'(random_range(0, 999)) / (1000.0 * real'(phases));
        for (int k = 0; k < phases; k++) begin
            if (k > 0) begin
                fresh_start();
                load_case(case_name);
                set_watchdog(2.0);
            end
            stream_phase = base + core_period * real'(k) / real'(phases);
            $display("case %s, pass %0d: clk_pix rises %0.3f ns after clk_core at the start of the beats", case_name, k,
                     stream_phase);
            test_case();
            stream_phase = -1.0;
        end
    endtask

    // LONE RESULT AFTER THE RESETS
    // The record of a blob that closes alone is read from the cycle after its row end, so the dot's result must leave
    // the same number of cycles after its sts_row update however many clk_core cycles the band starts after the
    // resets.
    localparam int LONE_DELAYS = 4;

    task automatic test_lone_delays();
        int first;
        for (int k = 0; k < LONE_DELAYS; k++) begin
            fresh_start();
            case_name = "lone_dot";
            load_case(case_name);
            set_watchdog(2.0);
            repeat (k) @(posedge clk_core);
            last_latency = -1;
            test_case();
            $display("lone dot, band start %0d clk_core cycles later: %0d core cycles after the row update", k,
                     last_latency);
            if (last_latency < 0)
                fail("the lone dot gave no lone result");
            else if (k == 0)
                first = last_latency;
            else if (last_latency != first)
                fail($sformatf("the lone dot's result left %0d core cycles after the row update with the band start %0d clk_core cycles later, %0d without the delay",
                               last_latency, k, first));
        end
    endtask

    // THRESHOLD NEAR A ROW START
    // A THRESHOLD write transferred at clk_core edge W applies to the row whose first beat is sampled at clk_pix edge P0
    // when W <= P0 + 21.2 ns, and not when W > P0 + 38.6 ns, with the pixel FIFO empty and no packet word ahead.
    localparam real THRESHOLD_TAKEN_NS = 21.2;
    localparam real THRESHOLD_MISSED_NS = 38.6;

    // One pass of a case with alt.hex, with THRESHOLD 0x80 written at about the given time after the first beat of the
    // given row. Returns the write's time from that beat and whether the row took the new value.
    task automatic threshold_pass(int row, real after_ns, output real lead_ns, output bit taken);
        int bands_before;
        int earlier;
        int first_start;
        realtime first_beat_ns;
        realtime write_ns;
        logic [127:0] seen[$];
        logic [127:0] missing[$];
        logic [127:0] extra[$];
        earlier = got.size();
        bands_before = band_starts_sent;
        busy_check = 1'b1;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        wait_packets_sent();
        first_start = row_start_ns.size();
        fork
            start_frame_beats(0, beat_count);
        join_none
        wait (row_start_ns.size() > first_start);
        first_beat_ns = row_start_ns[first_start] + pix_period * real'(row_first_beat[row]);

        // The driver offers a queued word at the next clk_core edge, and it is transferred at the edge after.
        while ($realtime + 1.5 * core_period < first_beat_ns + after_ns)
            @(posedge clk_core);
        queue_register_write(8'h00, 32'h80);
        wait_packets_sent();
        write_ns = accepted_ns[accepted_ns.size() - 1];
        wait (row_start_ns.size() > first_start + row);
        if (row_start_ns[first_start + row] != first_beat_ns)
            fail($sformatf("row %0d's first beat was sampled at %0.3f ns, %0.3f ns expected", row,
                           row_start_ns[first_start + row], first_beat_ns));
        lead_ns = write_ns - first_beat_ns;
        wait_results(earlier + expected.size(), 300);

        select_records(segment, seen);
        multiset_diff(alternative, seen, missing, extra);
        taken = missing.size() == 0 && extra.size() == 0;
        if (!taken)
            check_records(seen, expected, $sformatf("%s with THRESHOLD written %0.1f ns after row %0d's first beat",
                                                    case_name, lead_ns, row));
        check_status(case_errors, case_name);
    endtask

    task automatic test_threshold();
        real base;
        real lead_ns;
        bit taken;
        real latest_taken;
        real earliest_missed;
        base = core_period * real'(random_range(0, 999)) / 1000.0;
        latest_taken = -1000.0;
        earliest_missed = 1000.0;
        for (int k = 0; k < 30; k++) begin
            fresh_start();
            case_name = "threshold_window";
            load_case(case_name);
            set_watchdog(2.0);
            stream_phase = base + core_period * real'(k % 3) / 3.0;
            threshold_pass(1, core_period * real'(k / 3 - 3), lead_ns, taken);
            stream_phase = -1.0;
            $display("THRESHOLD written %0.3f ns (%0.2f core cycles) after row 1's first beat: %s value", lead_ns,
                     lead_ns / core_period, taken ? "new" : "old");
            if (lead_ns <= THRESHOLD_TAKEN_NS && !taken)
                fail($sformatf("THRESHOLD written %0.3f ns after the row's first beat did not apply to the row", lead_ns));
            if (lead_ns > THRESHOLD_MISSED_NS && taken)
                fail($sformatf("THRESHOLD written %0.3f ns after the row's first beat applied to the row", lead_ns));
            if (taken && lead_ns > latest_taken)
                latest_taken = lead_ns;
            if (!taken && lead_ns < earliest_missed)
                earliest_missed = lead_ns;
        end
        $display("THRESHOLD window: taken up to %0.3f ns after the row's first beat, missed from %0.3f ns", latest_taken,
                 earliest_missed);
        if (earliest_missed < latest_taken)
            fail("a THRESHOLD write missed a row that an earlier write took");

        // Behind a full group FIFO the row's first beat waits in the pixel FIFO and may take a later write.
        fresh_start();
        case_name = "threshold_backlog";
        load_case(case_name);
        set_watchdog(2.0);
        threshold_pass(3, 8.0 * core_period, lead_ns, taken);
        $display("THRESHOLD written %0.3f ns after a row start that waits behind a full group FIFO: %s value", lead_ns,
                 taken ? "new" : "old");
    endtask

    // BAND START UNDER A BACKLOG
    // The start of band 2 is held until a few cycles before the clk_pix edge that samples the last beat of band 1's last
    // row, while groups of that row still wait. It is in time, so band 2 must take its rows with no late band.
    task automatic test_band_in_time();
        int bands_before;
        int first_start;
        int last_beat;
        realtime last_beat_ns;
        realtime start_ns;
        logic [127:0] seen[$];
        fresh_start();
        case_name = "band_backlog";
        load_case(case_name);
        set_watchdog(2.0);
        busy_check = 1'b1;
        row_delay_check = 1'b1;
        bands_before = band_starts_sent;
        pkt_hold_band = band_starts_offered + 1;
        queue_packets(PACKETS_ALL);
        wait_band_start(bands_before);
        first_start = row_start_ns.size();
        fork
            start_frame_beats(0, beat_count);
        join_none
        wait (row_start_ns.size() > first_start);
        last_beat = int'(event_beat) - 1;
        last_beat_ns = row_start_ns[first_start] + pix_period * real'(last_beat);
        while ($realtime + 4.0 * core_period < last_beat_ns)
            @(posedge clk_core);
        pkt_hold_band = -1;
        while (band_starts_sent == bands_before + 1)
            @(posedge clk_core);
        start_ns = accepted_ns[accepted_ns.size() - 1];
        $display("band 2 started %0.3f ns before the clk_pix edge of band 1's last beat", last_beat_ns - start_ns);
        if (start_ns >= last_beat_ns)
            fail("the band start was transferred after the last beat of the band before it");
        wait_packets_sent();
        wait_results(expected.size(), 1500);
        select_records(segment, seen);
        check_records(seen, expected, "band_backlog");
        if (sts_row !== case_rows[15:0])
            fail($sformatf("sts_row is %0d after %0d rows", sts_row, case_rows));
        check_status(case_errors, "band_backlog");
        row_delay_check = 1'b0;
    endtask

    // Cases that a run sends at the core's rate after its own, before its further cases: the other pitch cases and the
    // rows behind a dense stretch of openings after the first pitch case in the core_rate run
    function automatic void further_core_cases(string test, ref string names[$]);
        names.delete();
        if (test == "core_rate") begin
            foreach (PITCH_CASES[p])
                if (p > 0)
                    names.push_back(PITCH_CASES[p]);
            foreach (BEHIND_STRETCH_CASES[c])
                names.push_back(BEHIND_STRETCH_CASES[c]);
        end
    endfunction

    // Cases that a run takes after its own, each from both resets: the lone results on dense row ends after the
    // workload, the inactive-record cases and lit rows over fine openings after lane_hang, the closes beside merges
    // after u_merge, the label pool cases after labels, the aperture numbering across bands after bands, the held
    // and early closes, the wide runs, the comb, the early close on the third closing label and a lone close on label
    // 99 after latency, and the tie order at one pixel after webs
    function automatic void further_cases(string test, ref string names[$]);
        names.delete();
        case (test)
            "workload": begin
                names.push_back("backlog_close");
                names.push_back("backlog_early");
                names.push_back("bars_row_end");
                names.push_back("band_backlog");
            end
            "lane_hang": begin
                names.push_back("inactive");
                names.push_back("inactive_over");
                names.push_back("inactive_peak");
                names.push_back("lit_fine_pitch");
                names.push_back("lit_fine_stripes_0");
                names.push_back("lit_fine_stripes_250");
                names.push_back("lit_fine_stripes_500");
            end
            "labels": begin
                names.push_back("label_pool");
                names.push_back("label_pool_lone");
                names.push_back("label_pool_rows");
                names.push_back("whole_row_drop");
                names.push_back("drop_both_ends");
                names.push_back("pads_close");
                names.push_back("pads_spaced");
                foreach (PITCH_CASES[p])
                    names.push_back(PITCH_CASES[p]);
                names.push_back("bars_over");
                names.push_back("drain_race");
                names.push_back("mark_backlog");
                names.push_back("find_hop");
                names.push_back("big_blob");
                names.push_back("cy_bank");
                names.push_back("frame_drop");
                names.push_back("frame_start_core_4");
                names.push_back("frame_start_core_2");
                names.push_back("frame_start_core_14");
                names.push_back("frame_start_core_9");
                names.push_back("pads_one_row");
                names.push_back("pads_one_row_core");
                names.push_back("pads_frame_start");
            end
            "u_merge": names.push_back("close_merge");
            "bands": names.push_back("aperture_bands");
            "latency": begin
                names.push_back("held_close");
                names.push_back("early_close");
                names.push_back("wide_run_teeth");
                names.push_back("wide_run_half");
                names.push_back("comb_close");
                names.push_back("first3_rank_high");
                names.push_back("first3_rank");
                names.push_back("first3_right");
                names.push_back("lone_comb_end");
                names.push_back("lone_comb_end_core");
            end
            "webs": names.push_back("tie_order");
            default: ;
        endcase
    endfunction

    task automatic run_further_case(string name);
        fresh_start();
        case_name = name;
        load_case(case_name);
        set_watchdog(2.0);
        test_case_phases();
    endtask

    task automatic run_further_cases();
        string names[$];
        bit own_rate;
        own_rate = core_rate;
        further_core_cases(test_name, names);
        core_rate = 1'b1;
        foreach (names[i])
            run_further_case(names[i]);
        core_rate = own_rate;
        further_cases(test_name, names);
        foreach (names[i])
            run_further_case(names[i]);
    endtask

    function automatic string default_case(string test);
        case (test)
            "reset_core": return "u_merge";
            "reset_pix": return "workload";
            "reset_both": return "u_merge";
            "backpressure": return "workload";
            "core_rate": return PITCH_CASES[0];
            default: return test;
        endcase
    endfunction

    // RUN
    realtime watchdog_end_ns = 0.0;

    // Time allowed for the loaded case from now, in passes of its beats at twice the nominal pixel period
    function automatic void set_watchdog(real passes);
        watchdog_end_ns = $realtime + 200000.0 + 2.0 * PIX_PERIOD_NOMINAL * real'(beat_count) * passes;
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        core_rate = $test$plusargs("core_rate") || test_name == "core_rate";
        void'($value$plusargs("period_ns=%f", core_period));
        if (!$value$plusargs("case=%s", case_name))
            case_name = default_case(test_name);
        random_state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_0001;
        $display("test %s, case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period);
        load_case(case_name);
        set_watchdog(test_name == "reset_both" ? real'(SWEEP_POINTS + 2) : 2.0);
        initial_reset(test_name == "reset_both" ? RESET_MIN_NS : 2.0 * RESET_MIN_NS);
        case (test_name)
            "workload": test_workload();
            "reset_core": test_reset_core();
            "reset_pix": test_reset_pix();
            "reset_both": test_reset_both();
            "backpressure": test_backpressure();
            "errors": test_errors();
            "u_merge": begin
                test_case();
                fresh_start();
                test_row_end_merge();
            end
            "lane_hang", "labels", "bands", "latency", "webs": test_case();
            "label_pool", "label_pool_lone", "label_pool_rows": test_case();
            "wide_run_teeth", "wide_run_half", "whole_row_drop", "drop_both_ends": test_case();
            "pads_close", "pads_spaced": test_case();
            "find_hop", "big_blob", "cy_bank": test_case();
            "pitch_2", "pitch_3", "pitch_4", "pitch_5", "pitch_6", "pitch_8", "pitch_10", "pitch_12", "pitch_16":
                test_case_phases();
            "core_rate": test_case_phases();
            "partly_lit_4_12_28", "partly_lit_4_12_250", "partly_lit_8_16_28", "partly_lit_8_16_500": test_case_phases();
            "partly_lit_5_10_0", "partly_lit_5_10_400", "partly_lit_10_20_28", "partly_lit_10_20_250": test_case_phases();
            "partly_lit_16_32_28", "keep_up_0", "keep_up_51", "keep_up_250", "keep_up_500": test_case_phases();
            "bars_over", "backlog_close", "backlog_early", "bars_row_end", "inactive_peak", "drain_race": test_case_phases();
            "lit_fine_pitch", "lit_fine_stripes_0", "lit_fine_stripes_250", "lit_fine_stripes_500": test_case_phases();
            "band_backlog", "comb_close", "pads_one_row", "pads_one_row_core", "pads_frame_start": test_case();
            "frame_start_core_4", "frame_start_core_2", "frame_start_core_14", "frame_start_core_9": test_case();
            "lone_comb_end", "lone_comb_end_core": test_case();
            "result_pace": test_case();
            // Lone results behind a row end's walk or last groups, which make lone-latency runs
            "lone_join_end", "lone_join_end_core": test_case();
            "lone_group_end", "lone_group_end_core", "lone_pair_end", "lone_pair_end_core": test_case();
            "lone_merge_end", "lone_merge_end_core": test_case();
            "lone_group_sweep", "lone_group_sweep_core", "lone_pair_sweep", "lone_pair_sweep_core": test_case();
            "lone_merge_sweep", "lone_merge_sweep_core": test_case();
            // Closed labels handed back behind pads from the row start, which no run of the sign-off bench takes
            "label_release_pitch_9", "label_release_pitch_4", "label_release_core": test_case();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        run_further_cases();
        if (test_name == "latency") begin
            test_lone_delays();
            run_further_case("result_pace");
        end
        if (test_name == "bands") begin
            test_threshold();
            test_band_in_time();

            // The errors case, which has no run of its own among the bench's twelve
            fresh_start();
            case_name = "errors";
            load_case(case_name);
            set_watchdog(2.0);
            test_errors();
        end
        finish_run();
    end

    initial begin
        wait (watchdog_end_ns > 0.0);
        while ($realtime < watchdog_end_ns)
            #(watchdog_end_ns - $realtime);
        $display("at the watchdog: sts_row %0d, sts_err 0x%02h, busy %0b, %0d packet words sent, %0d queued, %0d band starts, %0d beats driven, %0d results",
                 sts_row, sts_err, sts_busy, pkt_words_sent, pkt_queue.size(), band_starts_sent, beats_driven, got.size());
        fail($sformatf("watchdog: test %s, case %s still running at %0.0f ns", test_name, case_name, $realtime));
        finish_run();
    end

endmodule
