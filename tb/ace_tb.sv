`timescale 1ns/1ps

// Folder of the cases. The copy of the project that an ECO builds points it at the copy's own cases.
`ifndef CASES_DIR
`define CASES_DIR "tests/cases"
`endif

module ace_tb;

    localparam int ROW_BEATS = 512;
    localparam int PIXEL_FIFO_WORDS = 16;
    localparam int LATENCY_LIMIT = 24;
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

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_pix = 1'b0;
    bit clocks_on = 1'b0;
    real pix_phase = 0.0;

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
            #(pix_period / 2.0);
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
    logic [31:0]  meta_file [8];
    int pkt_count;
    int beat_count;
    int case_rows;
    logic [6:0] case_errors;
    logic [31:0] case_flags;
    int count_min;
    int count_max;
    logic [31:0] event_beat;
    logic [127:0] expected[$];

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
        // Flags: exact results, a result count only, and (bit 3) a case outside the host rules with its errors alone
        if (case_flags[2] || (case_flags[3] ? case_flags[1:0] != 2'b00 : case_flags[1:0] inside {2'b00, 2'b11}))
            fail($sformatf("case %s has flags 0x%0h, which ask for no check or for two", name, case_flags));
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
    longint row_end_cycle[$];
    int beats_in_row = 0;
    int worst_row_delay = 0;
    int best_row_delay = 1 << 30;

    bit throughput_phase = 1'b0;
    bit throughput_failed = 1'b0;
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
                            if (!throughput_phase) begin
                                if (delay < 4 || delay > 8)
                                    fail($sformatf("sts_row moved to %0d %0d core cycles after the row's last beat (4 to 8 allowed)",
                                                   sts_row, delay));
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
            if (pix_sof || pix_sol)
                beats_in_row = 1;
            else
                beats_in_row++;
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

    task automatic start_frame_beats(int first, int count);
        @(posedge clk_pix);
        reload_must_hold = 1'b0;
        rows_frozen = 1'b0;
        row_base = sts_row;
        send_beats(first, count);
    endtask

    // Wait until the run holds at least the given number of records and both the pixel input and the result port
    // have been quiet
    task automatic wait_results(int total, int quiet);
        forever begin
            @(posedge clk_core);
            if (got.size() >= total && core_cycle - last_result_cycle >= quiet && core_cycle - last_beat_cycle >= quiet
                && !res_valid)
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

    // Compare records with the expected set as the case's flags ask
    function automatic void check_records(logic [127:0] seen[$], logic [127:0] want[$], string label);
        logic [127:0] missing[$];
        logic [127:0] extra[$];
        if (case_flags[3]) begin
            $display("%s: %0d results, not compared, because the case breaks a host rule", label, seen.size());
            return;
        end
        if (case_flags[1]) begin
            if (seen.size() < count_min || seen.size() > count_max)
                fail($sformatf("%s: %0d results, %0d to %0d expected", label, seen.size(), count_min, count_max));
            return;
        end
        multiset_diff(want, seen, missing, extra);
        if (missing.size() == 0 && extra.size() == 0)
            return;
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
    int worst_latency = -1;
    int lone_results = 0;

    task automatic measure_latency(int which);
        foreach (got[i]) begin
            int last_row;
            int closing;
            longint start;
            bit alone;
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
            if (int'(got_cycle[i] - start) > worst_latency)
                worst_latency = int'(got_cycle[i] - start);
            if (got_cycle[i] - start > LATENCY_LIMIT)
                fail($sformatf("lone result of last row %0d left %0d core cycles after the row update (%0d allowed)",
                               last_row, got_cycle[i] - start, LATENCY_LIMIT));
        end
    endtask

    // END OF CASE CHECKS
    // A case outside the host rules must show at least its own errors, and may show what follows from them
    task automatic check_status(logic [6:0] errors, string label);
        if (case_flags[3] && (sts_err[6:0] & errors) !== errors)
            fail($sformatf("%s: sticky errors 0x%02h, 0x%02h at least expected", label, sts_err[6:0], errors));
        else if (case_flags[3] && sts_err[6:0] !== errors)
            $display("%s: sticky errors 0x%02h, beyond the case's 0x%02h", label, sts_err[6:0], errors);
        else if (sts_err[6:0] !== errors)
            fail($sformatf("%s: sticky errors 0x%02h, 0x%02h expected", label, sts_err[6:0], errors));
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
        longint first_update;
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

        // Throughput with clk_pix at the core's period and beats back to back
        set_pix_period(core_period);
        throughput_phase = 1'b1;
        first_index = update_value.size();
        send_beats(split, beat_count - split);
        while (sts_row != case_rows[15:0])
            @(posedge clk_core);
        first_update = update_cycle[first_index];
        last_update = update_cycle[update_value.size() - 1];
        if (update_value.size() - first_index < 32)
            fail($sformatf("the throughput phase has %0d rows, 32 or more needed", update_value.size() - first_index));
        else
            $display("FIGURE row_cycles %0d", (last_update - first_update + (update_value.size() - first_index - 1) / 2) /
                     (update_value.size() - first_index - 1));
        wait_packets_sent();
        wait_results(expected.size(), 1000);
        throughput_phase = 1'b0;
        set_pix_period(PIX_PERIOD_NOMINAL);

        select_records(segment, seen);
        check_records(seen, expected, "workload");
        measure_latency(segment);
        if (lone_results == 0)
            fail("no lone result to measure the latency on");
        else
            $display("FIGURE result_latency %0d", worst_latency);
        $display("lone results measured: %0d", lone_results);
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

    task automatic test_reset_pix();
        pixel_reset_in_register_writes();
        pixel_reset_in_row();
        fresh_start();
        reset_in_edge_packet(1'b0, 1'b1);
        reset_beat_window(1'b0, 1'b1);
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
        timed = frames == 1 && case_flags[0];
        row_delay_check = case_name inside {"u_merge", "latency", "label_pool_lone", "wide_run_teeth", "wide_run_half",
                                            "whole_row_drop", "drop_both_ends", "pads_spaced"};
        row_delay_check |= case_name inside {"find_hop", "big_blob"};
        run_case(-1, event_beat != 32'hFFFF_FFFF ? int'(event_beat) : -1);
        if (timed) begin
            measure_latency(segment);
            $display("lone results: %0d, most core cycles from the row update: %0d", lone_results, worst_latency);
        end
        if (case_name == "latency" && lone_results == 0)
            fail("the latency case gave no lone result");
        check_status(case_errors, case_name);
        check_idle(case_name);
        row_delay_check = 1'b0;
    endtask

    // Cases that a run takes after its own, each from both resets: the inactive-record cases after lane_hang, the
    // closes beside merges after u_merge, the label pool cases after labels, the aperture numbering across bands
    // after bands, the held and early closes, the wide runs and the early close on the third closing label after
    // latency, and the tie order at one pixel after webs
    function automatic void further_cases(string test, ref string names[$]);
        names.delete();
        case (test)
            "lane_hang": begin
                names.push_back("inactive");
                names.push_back("inactive_over");
            end
            "labels": begin
                names.push_back("label_pool");
                names.push_back("label_pool_lone");
                names.push_back("label_pool_rows");
                names.push_back("whole_row_drop");
                names.push_back("drop_both_ends");
                names.push_back("pads_close");
                names.push_back("pads_spaced");
                names.push_back("mark_backlog");
                names.push_back("find_hop");
                names.push_back("big_blob");
            end
            "u_merge": names.push_back("close_merge");
            "bands": names.push_back("aperture_bands");
            "latency": begin
                names.push_back("held_close");
                names.push_back("early_close");
                names.push_back("wide_run_teeth");
                names.push_back("wide_run_half");
                names.push_back("first3_rank_high");
                names.push_back("first3_rank");
            end
            "webs": names.push_back("tie_order");
            default: ;
        endcase
    endfunction

    task automatic run_further_cases();
        string names[$];
        further_cases(test_name, names);
        foreach (names[i]) begin
            fresh_start();
            case_name = names[i];
            load_case(case_name);
            set_watchdog(2.0);
            test_case();
        end
    endtask

    function automatic string default_case(string test);
        case (test)
            "reset_core": return "u_merge";
            "reset_pix": return "workload";
            "reset_both": return "u_merge";
            "backpressure": return "workload";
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
            "find_hop", "big_blob": test_case();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        run_further_cases();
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
