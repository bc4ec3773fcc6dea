// Dendera-TAP top-level testbench
`include "tap_tb_lane.sv"

module dendera_tap_tb;

    // Vector sizes
    localparam int MAX_ITEMS = 4096;
    localparam int MAX_BEATS = 32768;
    localparam int MAX_EVENTS = 64;
    localparam int MAX_REG_CHECKS = 64;
    localparam int PARAM_COUNT = 23;
    localparam int FORMAT_VERSION = 1;

    // Register map
    localparam logic [7:0] REG_FWD_BLOCKS = 8'h20;
    localparam logic [7:0] REG_REV_BLOCKS = 8'h30;
    localparam logic [7:0] REG_BLOCK_DROPS = 8'h54;

    // Record framing and port limits
    localparam int RELEASE_GAP_LIMIT = 5;
    localparam int REG_ACK_LIMIT = 400;

    // Lane words of a block, marker included
    localparam int FWD_BLOCK_WORDS = 33;
    localparam int REV_BLOCK_WORDS = 65;

    // Event types
    localparam logic [7:0] EVENT_RESET_ASSERT = 8'h01;
    localparam logic [7:0] EVENT_RESET_RELEASE = 8'h02;
    localparam logic [7:0] EVENT_READY = 8'h03;
    localparam logic [7:0] EVENT_REG_WRITE = 8'h04;
    localparam logic [7:0] EVENT_REG_READ = 8'h05;
    localparam logic [7:0] EVENT_LANE_STOP = 8'h06;
    localparam logic [7:0] EVENT_LANE_START = 8'h07;
    localparam logic [7:0] EVENT_READY_RANDOM = 8'h08;

    // Item kinds
    localparam logic [3:0] ITEM_RECORD = 4'd0;
    localparam logic [3:0] ITEM_MISSING = 4'd1;
    localparam logic [3:0] ITEM_OPTIONAL = 4'd3;

    // Register requests: end checks and the bench's own measurement reads
    localparam int REQ_WRITE = 0;
    localparam int REQ_EQUAL = 1;
    localparam int REQ_RANGE = 2;
    localparam int REQ_MEASURE = 3;

    typedef struct packed {
        logic [2:0]  kind;
        logic [7:0]  addr;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] minimum;
        logic [31:0] maximum;
        logic [7:0]  slot;
    } reg_request_t;

    // Ports
    logic        cclk;
    logic        cclk_rst_n = 1'b0;
    logic        fck0;
    logic        fck0_rst_n = 1'b0;
    logic [31:0] fwd0_data;
    logic        fck1;
    logic        fck1_rst_n = 1'b0;
    logic [31:0] fwd1_data;
    logic        rck;
    logic        rck_rst_n = 1'b0;
    logic [31:0] rev_data;
    logic        rec_valid;
    logic        rec_ready = 1'b1;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;
    logic        pclk;
    logic        pclk_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        test_clk;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    dendera_tap dut (
        .fck0       (fck0),
        .fwd0_data  (fwd0_data),
        .fck0_rst_n (fck0_rst_n),
        .fck1       (fck1),
        .fwd1_data  (fwd1_data),
        .fck1_rst_n (fck1_rst_n),
        .rck        (rck),
        .rev_data   (rev_data),
        .rck_rst_n  (rck_rst_n),
        .cclk       (cclk),
        .cclk_rst_n (cclk_rst_n),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data),
        .rec_tag    (rec_tag),
        .pclk       (pclk),
        .pclk_rst_n (pclk_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_clk   (test_clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    tap_tb_lane u_fwd0_lane (
        .clk  (fck0),
        .data (fwd0_data)
    );

    tap_tb_lane u_fwd1_lane (
        .clk  (fck1),
        .data (fwd1_data)
    );

    tap_tb_lane u_rev_lane (
        .clk  (rck),
        .data (rev_data)
    );

    // Case vectors
    string        test_name;
    string        case_dir;
    logic [63:0]  params [PARAM_COUNT];
    logic [127:0] events [MAX_EVENTS];
    logic [63:0]  fwd_items [MAX_ITEMS];
    logic [63:0]  rev_items [MAX_ITEMS];
    logic [79:0]  fwd_beats [MAX_BEATS];
    logic [79:0]  rev_beats [MAX_BEATS];
    logic [127:0] reg_checks [MAX_REG_CHECKS];
    int           event_count = 0;
    int           fwd_item_count = 0;
    int           rev_item_count = 0;
    int           reg_check_count = 0;
    longint       end_time_ps = 0;
    longint       cclk_period_ps = 0;
    longint       cclk_first_ps = 0;
    longint       pclk_period_ps = 0;
    longint       pclk_first_ps = 0;
    bit           loaded = 0;

    // Results
    int           error_count = 0;
    int           record_checks = 0;
    int           register_checks = 0;
    longint       protocol_cycles = 0;
    longint       cclk_cycle = 0;

    // Record port state
    bit           ready_random = 0;
    bit           ready_level = 1;
    int           ready_threshold = 256;
    logic [31:0]  ready_state = 32'h1;
    bit           previous_valid = 0;
    bit           previous_ready = 0;
    bit           previous_in_reset = 1;
    int           cclk_reset_samples = 0;
    bit           cclk_released = 0;
    logic [79:0]  previous_beat = '0;
    logic [79:0]  fwd_record [$];
    logic [79:0]  rev_record [$];
    bit           fwd_resync = 0;
    bit           rev_resync = 0;
    int           open_direction = -1;
    int           fwd_item_index = 0;
    int           rev_item_index = 0;
    longint       fwd_last_beat_cycle = 0;
    bit           ready_dropped_since_beat = 0;
    int           fwd_worst_gap = 0;
    int           fwd_records_seen = 0;
    int           rev_records_seen = 0;
    int           missing_records_seen = 0;
    bit           matching_closed = 0;
    bit           fwd_ignored = 0;
    bit           rev_ignored = 0;
    int           late_records = 0;
    bit           show_records = 0;
    int           printed_errors = 25;

    // Tag bits flipped in one record at the port (+inject_tag=HEX, +inject_from=BEAT, +inject_direction=0 for a
    // forward record), to see the tag checks fail
    logic [15:0]  inject_tag = '0;
    bit           inject_direction = 1;
    int           inject_from = 0;
    int           inject_beat = 0;
    int           inject_state = 0;

    // Register port state
    reg_request_t reg_queue [$];
    bit           reg_busy = 0;
    logic [31:0]  measure_value [8];
    realtime      measure_time [8];
    bit           measure_done [8];
    bit           previous_ack = 0;
    bit           pclk_previous_in_reset = 1;
    int           pclk_reset_samples = 0;
    bit           pclk_released = 0;

    // Report progress
    task automatic note(input string text);
        $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
    endtask

    // Count and print one failed check
    task automatic fail(input string text);
        error_count = error_count + 1;
        if (error_count <= printed_errors) begin
            $display("[%0.3f ns] ERROR %s (cclk cycle %0d)", $realtime, text, cclk_cycle);
        end else if (error_count == printed_errors + 1) begin
            $display("[%0.3f ns] ERROR further errors are counted, not printed", $realtime);
        end
    endtask

    // Wait until an absolute time in ps
    task automatic wait_until_ps(input longint time_ps);
        realtime target;
        target = real'(time_ps) / 1000.0;
        if (target > $realtime) begin
            #(target - $realtime);
        end
    endtask

    function automatic string beat_text(input logic [79:0] beat);
        return $sformatf("tag %04h data %016h", beat[79:64], beat[63:0]);
    endfunction

    function automatic string tag_text(input logic [15:0] tag);
        return $sformatf("dir %0d seq %0d first %0d last %0d status %0d attempt %0d inferred %0d",
                         tag[15], tag[14:7], tag[6], tag[5], tag[4:3], tag[2:1], tag[0]);
    endfunction

    // Check that a vector file exists
    function automatic bit file_present(input string name);
        int handle;
        handle = $fopen({case_dir, "/", name}, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    // Load the case that the run names
    task automatic load_case(input string name);
        string names [10];
        int lane_words [3];
        bit missing_file;

        case_dir = {"tests/cases/", name};
        names = '{"params.hex", "events.hex", "fwd0.hex", "fwd1.hex", "rev.hex", "fwd_items.hex",
                  "fwd_beats.hex", "rev_items.hex", "rev_beats.hex", "regs.hex"};
        missing_file = 0;
        foreach (names[i]) begin
            if (!file_present(names[i])) begin
                fail($sformatf("vector file %s/%s is missing", case_dir, names[i]));
                missing_file = 1;
            end
        end
        if (missing_file) begin
            return;
        end

        for (int i = 0; i < PARAM_COUNT; i++) begin
            params[i] = '0;
        end
        $readmemh({case_dir, "/params.hex"}, params);
        if (params[0] != 64'(FORMAT_VERSION)) begin
            fail($sformatf("vector format version %0d, bench reads version %0d", params[0], FORMAT_VERSION));
            return;
        end

        // Check the counts against the array sizes
        event_count = int'(params[19]);
        fwd_item_count = int'(params[14]);
        rev_item_count = int'(params[16]);
        reg_check_count = int'(params[18]);
        lane_words[0] = int'(params[11]);
        lane_words[1] = int'(params[12]);
        lane_words[2] = int'(params[13]);
        if (event_count > MAX_EVENTS || fwd_item_count > MAX_ITEMS || rev_item_count > MAX_ITEMS
            || reg_check_count > MAX_REG_CHECKS || params[15] > MAX_BEATS || params[17] > MAX_BEATS
            || lane_words[0] > u_fwd0_lane.DEPTH || lane_words[1] > u_fwd1_lane.DEPTH
            || lane_words[2] > u_rev_lane.DEPTH) begin
            fail("case vectors exceed the bench's array sizes");
            return;
        end

        if (event_count > 0) begin
            $readmemh({case_dir, "/events.hex"}, events);
        end
        if (fwd_item_count > 0) begin
            $readmemh({case_dir, "/fwd_items.hex"}, fwd_items);
            $readmemh({case_dir, "/fwd_beats.hex"}, fwd_beats);
        end
        if (rev_item_count > 0) begin
            $readmemh({case_dir, "/rev_items.hex"}, rev_items);
            $readmemh({case_dir, "/rev_beats.hex"}, rev_beats);
        end
        if (reg_check_count > 0) begin
            $readmemh({case_dir, "/regs.hex"}, reg_checks);
        end
        u_fwd0_lane.load({case_dir, "/fwd0.hex"}, lane_words[0]);
        u_fwd1_lane.load({case_dir, "/fwd1.hex"}, lane_words[1]);
        u_rev_lane.load({case_dir, "/rev.hex"}, lane_words[2]);

        // Take the clocks from the case
        cclk_period_ps = longint'(params[1]);
        cclk_first_ps = longint'(params[6]);
        u_fwd0_lane.period_ps = longint'(params[2]);
        u_fwd0_lane.first_edge_ps = longint'(params[7]);
        u_fwd1_lane.period_ps = longint'(params[3]);
        u_fwd1_lane.first_edge_ps = longint'(params[8]);
        u_rev_lane.period_ps = longint'(params[4]);
        u_rev_lane.first_edge_ps = longint'(params[9]);
        pclk_period_ps = longint'(params[5]);
        pclk_first_ps = longint'(params[10]);
        end_time_ps = longint'(params[20]);
        loaded = 1;

        note($sformatf("case %s: %0d events, %0d forward and %0d reverse items, %0d register checks, end at %0d ns",
                       case_dir, event_count, fwd_item_count, rev_item_count, reg_check_count,
                       end_time_ps / 1000));
        note($sformatf("clocks cclk %0d ps, fck0 %0d ps, fck1 %0d ps, rck %0d ps, pclk %0d ps, FWD_RS_SYMBOLS %0d",
                       cclk_period_ps, u_fwd0_lane.period_ps, u_fwd1_lane.period_ps,
                       u_rev_lane.period_ps, pclk_period_ps, params[21]));
    endtask

    // Core, register and test clocks
    initial begin
        cclk = 1'b0;
        wait (loaded);
        #(real'(cclk_first_ps) / 1000.0);
        forever begin
            cclk = 1'b1;
            #(real'(cclk_period_ps / 2) / 1000.0);
            cclk = 1'b0;
            #(real'(cclk_period_ps - cclk_period_ps / 2) / 1000.0);
        end
    end

    initial begin
        pclk = 1'b0;
        wait (loaded);
        #(real'(pclk_first_ps) / 1000.0);
        forever begin
            pclk = 1'b1;
            #(real'(pclk_period_ps / 2) / 1000.0);
            pclk = 1'b0;
            #(real'(pclk_period_ps - pclk_period_ps / 2) / 1000.0);
        end
    end

    initial begin
        test_clk = 1'b0;
        forever begin
            #5.0;
            test_clk = ~test_clk;
        end
    end

    // Pick the next rec_ready value
    function automatic bit next_ready();
        if (!ready_random) begin
            return ready_level;
        end
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        return int'(ready_state[7:0]) < ready_threshold;
    endfunction

    // Drop open records when cclk reset cuts them
    task automatic cut_open_records();
        if (fwd_record.size() > 0) begin
            note($sformatf("cclk reset cut an open forward record of %0d beats", fwd_record.size()));
        end
        if (rev_record.size() > 0) begin
            note($sformatf("cclk reset cut an open reverse record of %0d beats", rev_record.size()));
        end
        fwd_record.delete();
        rev_record.delete();
        fwd_resync = 1;
        rev_resync = 1;
        open_direction = -1;
    endtask

    // Compare a record with one item under the item's tag mask
    function automatic bit record_equals(input logic [79:0] record [$], input logic [63:0] item,
                                         input bit reverse);
        int first;
        logic [15:0] mask;
        logic [79:0] expected;
        if (int'(item[31:24]) != record.size()) begin
            return 0;
        end
        first = int'(item[23:0]);
        mask = item[55:40];
        for (int i = 0; i < record.size(); i++) begin
            expected = reverse ? rev_beats[first + i] : fwd_beats[first + i];
            if (record[i][63:0] != expected[63:0]) begin
                return 0;
            end
            if ((record[i][79:64] & mask) != (expected[79:64] & mask)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Describe the first difference between a record and an item
    function automatic string record_difference(input logic [79:0] record [$], input logic [63:0] item,
                                                input bit reverse);
        int first;
        logic [15:0] mask;
        logic [79:0] expected;
        if (int'(item[31:24]) != record.size()) begin
            return $sformatf("expected %0d beats, got %0d", item[31:24], record.size());
        end
        first = int'(item[23:0]);
        mask = item[55:40];
        for (int i = 0; i < record.size(); i++) begin
            expected = reverse ? rev_beats[first + i] : fwd_beats[first + i];
            if (record[i][63:0] != expected[63:0]
                || (record[i][79:64] & mask) != (expected[79:64] & mask)) begin
                return $sformatf("beat %0d: expected %s, got %s (tag mask %04h)", i, beat_text(expected),
                                 beat_text(record[i]), mask);
            end
        end
        return "no difference";
    endfunction

    // Check the tag bits that the record format fixes, beat by beat
    task automatic check_tag_format(input logic [79:0] beat, input logic [79:0] first_beat, input bit continuing);
        logic [15:0] tag;
        tag = beat[79:64];
        if (tag[15]) begin
            if (tag[0]) begin
                fail($sformatf("reverse beat with inferred set: %s", beat_text(beat)));
            end
            if (tag[4]) begin
                fail($sformatf("reverse beat with status %0d, only clean or corrected: %s", tag[4:3], beat_text(beat)));
            end
        end

        // Check that every beat of a record carries the record's direction, sequence, status, attempt and inferred
        if (continuing && ({tag[15:7], tag[4:0]} != {first_beat[79:71], first_beat[68:64]})) begin
            fail($sformatf("beat tag %04h differs from its record's first tag %04h outside first and last",
                           tag, first_beat[79:64]));
        end
    endtask

    // Find a reverse frame that arrived with direction bit 0 among the next reverse items
    function automatic int reverse_as_forward(input logic [79:0] record [$]);
        logic [79:0] flipped [$];
        flipped = record;
        foreach (flipped[i]) begin
            if (flipped[i][63:32] != '0) begin
                return -1;
            end
            flipped[i][79] = 1'b1;
        end
        for (int i = rev_item_index; i < rev_item_count && i < rev_item_index + 8; i++) begin
            if (record_equals(flipped, rev_items[i], 1)) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Find a forward record that arrived with direction bit 1 among the next forward items
    function automatic int forward_as_reverse(input logic [79:0] record [$]);
        logic [79:0] flipped [$];
        flipped = record;
        foreach (flipped[i]) begin
            flipped[i][79] = 1'b0;
        end
        for (int i = fwd_item_index; i < fwd_item_count && i < fwd_item_index + 8; i++) begin
            if (fwd_items[i][63:60] != ITEM_MISSING && record_equals(flipped, fwd_items[i], 0)) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Move to the next item of a sequence number after a mismatch, so that one fault gives one error
    task automatic resync_forward(input logic [7:0] sequence_number, input bit data_record);
        for (int i = fwd_item_index; i < fwd_item_count && i < fwd_item_index + 300; i++) begin
            if (fwd_items[i][39:32] == sequence_number && !(data_record && fwd_items[i][63:60] == ITEM_MISSING)) begin
                fwd_item_index = i;
                return;
            end
        end
    endtask

    // Match a completed forward record against the release order
    task automatic match_forward();
        logic [15:0] tag;
        logic [63:0] data;
        logic [7:0] sequence_number;
        logic [63:0] item;
        int covered;
        int delivered_first;
        int delivered_count;
        int found;

        tag = fwd_record[0][79:64];
        data = fwd_record[0][63:0];
        sequence_number = tag[14:7];
        fwd_records_seen = fwd_records_seen + 1;
        record_checks = record_checks + 1;

        if (tag[4:3] == 2'd2) begin
            fail($sformatf("forward record with FEC status uncorrectable: %s", tag_text(tag)));
        end

        // Check the direction bit against the reverse arrival order when the release order does not expect this record
        if (tag[4:3] != 2'd3
            && !(fwd_item_index < fwd_item_count && record_equals(fwd_record, fwd_items[fwd_item_index], 0))) begin
            found = reverse_as_forward(fwd_record);
            if (found >= 0) begin
                fail($sformatf("reverse frame (item %0d) presented with direction bit 0: %s", found,
                               beat_text(fwd_record[0])));
                rev_item_index = found + 1;
                rev_records_seen = rev_records_seen + 1;
                return;
            end
        end

        if (tag[4:3] == 2'd3) begin
            missing_records_seen = missing_records_seen + 1;
            covered = int'(data[8:0]);
            if (fwd_record.size() != 1 || !tag[6] || !tag[5]) begin
                fail($sformatf("missing record is not a single first and last beat: %s", tag_text(tag)));
            end
            if (tag[2:1] != 2'd0 || tag[0] || data[63:9] != '0 || covered < 1 || covered > 256) begin
                fail($sformatf("malformed missing record: %s", beat_text(fwd_record[0])));
            end

            // Skip optional items ahead of this sequence number
            while (fwd_item_index < fwd_item_count && fwd_items[fwd_item_index][63:60] == ITEM_OPTIONAL
                   && fwd_items[fwd_item_index][39:32] != sequence_number) begin
                fwd_item_index = fwd_item_index + 1;
            end

            // Consume the covered numbers, reporting once any that should have been delivered
            delivered_first = -1;
            delivered_count = 0;
            for (int i = 0; i < covered; i++) begin
                if (fwd_item_index >= fwd_item_count) begin
                    fail($sformatf("missing record for sequence %0d covers %0d numbers beyond the expected release order",
                                   sequence_number, covered - i));
                    break;
                end
                item = fwd_items[fwd_item_index];
                if (item[39:32] != 8'(sequence_number + i)) begin
                    fail($sformatf("missing record for sequence %0d (count %0d) where item %0d (kind %0d, sequence %0d) was expected",
                                   sequence_number, covered, fwd_item_index, item[63:60], item[39:32]));
                    resync_forward(8'(sequence_number + covered), 1);
                    break;
                end
                if (item[63:60] == ITEM_RECORD) begin
                    if (delivered_first < 0) begin
                        delivered_first = fwd_item_index;
                    end
                    delivered_count = delivered_count + 1;
                end
                fwd_item_index = fwd_item_index + 1;
            end
            if (delivered_count > 0) begin
                fail($sformatf("missing record for sequence %0d (count %0d) covers %0d packets expected delivered, the first item %0d (sequence %0d)",
                               sequence_number, covered, delivered_count, delivered_first,
                               fwd_items[delivered_first][39:32]));
            end
            return;
        end

        // Skip optional items that this record is not, a whole wrap of numbers included
        while (fwd_item_index < fwd_item_count && fwd_items[fwd_item_index][63:60] == ITEM_OPTIONAL
               && (fwd_items[fwd_item_index][39:32] != sequence_number
                   || !record_equals(fwd_record, fwd_items[fwd_item_index], 0))) begin
            fwd_item_index = fwd_item_index + 1;
        end

        if (fwd_item_index >= fwd_item_count) begin
            fail($sformatf("forward record beyond the expected release order: %s", tag_text(tag)));
            return;
        end
        item = fwd_items[fwd_item_index];
        if (item[63:60] == ITEM_MISSING || item[39:32] != sequence_number) begin
            fail($sformatf("forward record %s where item %0d (kind %0d, sequence %0d) was expected",
                           tag_text(tag), fwd_item_index, item[63:60], item[39:32]));
            resync_forward(sequence_number, 1);
            item = fwd_items[fwd_item_index];
            if (item[39:32] != sequence_number) begin
                return;
            end
        end
        if (!record_equals(fwd_record, item, 0)) begin
            fail($sformatf("forward record sequence %0d, item %0d: %s", sequence_number, fwd_item_index,
                           record_difference(fwd_record, item, 0)));
        end
        fwd_item_index = fwd_item_index + 1;
    endtask

    // Match a completed reverse record against the arrival order
    task automatic match_reverse();
        logic [15:0] tag;
        logic [63:0] item;
        int found;

        tag = rev_record[0][79:64];
        rev_records_seen = rev_records_seen + 1;
        record_checks = record_checks + 1;

        if (tag[4:3] == 2'd2) begin
            fail($sformatf("reverse record with FEC status uncorrectable: %s", tag_text(tag)));
        end

        // Check the direction bit against the release order when the arrival order does not expect this record
        if (!(rev_item_index < rev_item_count && record_equals(rev_record, rev_items[rev_item_index], 1))) begin
            found = forward_as_reverse(rev_record);
            if (found >= 0) begin
                fail($sformatf("forward record (item %0d) presented with direction bit 1: %s", found,
                               beat_text(rev_record[0])));
                fwd_item_index = found + 1;
                fwd_records_seen = fwd_records_seen + 1;
                return;
            end
        end
        foreach (rev_record[i]) begin
            if (rev_record[i][63:32] != '0) begin
                fail($sformatf("reverse beat %0d carries data in rec_data[63:32]: %s", i, beat_text(rev_record[i])));
            end
        end

        // Skip optional frames that this record is not
        while (rev_item_index < rev_item_count && rev_items[rev_item_index][63:60] == ITEM_OPTIONAL
               && !record_equals(rev_record, rev_items[rev_item_index], 1)) begin
            rev_item_index = rev_item_index + 1;
        end

        if (rev_item_index >= rev_item_count) begin
            fail($sformatf("reverse record beyond the expected arrival order: %s", beat_text(rev_record[0])));
            return;
        end
        item = rev_items[rev_item_index];
        if (record_equals(rev_record, item, 1)) begin
            rev_item_index = rev_item_index + 1;
            return;
        end

        // Look ahead for this frame, so that a lost or an extra frame gives one error
        for (int i = rev_item_index + 1; i < rev_item_count && i <= rev_item_index + 64; i++) begin
            if (record_equals(rev_record, rev_items[i], 1)) begin
                fail($sformatf("reverse items %0d to %0d never logged before %s", rev_item_index, i - 1,
                               beat_text(rev_record[0])));
                rev_item_index = i + 1;
                return;
            end
        end
        fail($sformatf("reverse record %s (%0d beats) not expected here; next expected item %0d: %s",
                       beat_text(rev_record[0]), rev_record.size(), rev_item_index,
                       record_difference(rev_record, item, 1)));
    endtask

    // Take one beat from the record port
    task automatic take_beat(input logic [79:0] beat);
        logic [15:0] tag;
        bit reverse;
        int gap;

        tag = beat[79:64];
        reverse = tag[15];

        // Check the fixed tag bits of every beat, the first beat's fields on the rest of its record
        if (reverse) begin
            check_tag_format(beat, rev_record.size() > 0 ? rev_record[0] : beat, rev_record.size() > 0 && !tag[6]);
        end else begin
            check_tag_format(beat, fwd_record.size() > 0 ? fwd_record[0] : beat, fwd_record.size() > 0 && !tag[6]);
        end

        // Check that directions change only at record boundaries
        if (open_direction >= 0 && open_direction != int'(reverse)) begin
            fail($sformatf("%s beat inside an open %s record: %s", reverse ? "reverse" : "forward",
                           reverse ? "forward" : "reverse", beat_text(beat)));
        end

        // Skip records that start after the end time
        if (tag[6] && matching_closed && (reverse ? rev_record.size() : fwd_record.size()) == 0) begin
            late_records = late_records + 1;
            if (reverse) begin
                rev_ignored = 1;
            end else begin
                fwd_ignored = 1;
            end
        end
        if (reverse ? rev_ignored : fwd_ignored) begin
            if (tag[5]) begin
                if (reverse) begin
                    rev_ignored = 0;
                end else begin
                    fwd_ignored = 0;
                end
            end
            return;
        end
        if (show_records && tag[6]) begin
            note($sformatf("record %s, first data %016h", tag_text(tag), beat[63:0]));
        end

        if (!reverse) begin
            if (fwd_record.size() > 0 && tag[6]) begin
                fail($sformatf("forward first beat while a record is open: %s", beat_text(beat)));
                fwd_record.delete();
            end
            if (fwd_record.size() == 0 && !tag[6]) begin
                if (!fwd_resync) begin
                    fail($sformatf("forward beat without a first beat: %s", beat_text(beat)));
                end
                return;
            end
            fwd_resync = 0;

            // Check the gap inside a record while the port was ready
            if (fwd_record.size() > 0 && !ready_dropped_since_beat) begin
                gap = int'(cclk_cycle - fwd_last_beat_cycle);
                if (gap > fwd_worst_gap) begin
                    fwd_worst_gap = gap;
                end
                if (gap > RELEASE_GAP_LIMIT) begin
                    fail($sformatf("forward record paused %0d cycles with rec_ready high, limit %0d",
                                   gap, RELEASE_GAP_LIMIT));
                end
            end
            fwd_last_beat_cycle = cclk_cycle;
            ready_dropped_since_beat = 0;

            fwd_record.push_back(beat);
            open_direction = 0;
            if (tag[5]) begin
                match_forward();
                fwd_record.delete();
                open_direction = -1;
            end
        end else begin
            if (rev_record.size() > 0 && tag[6]) begin
                fail($sformatf("reverse first beat while a record is open: %s", beat_text(beat)));
                rev_record.delete();
            end
            if (rev_record.size() == 0 && !tag[6]) begin
                if (!rev_resync) begin
                    fail($sformatf("reverse beat without a first beat: %s", beat_text(beat)));
                end
                return;
            end
            rev_resync = 0;
            rev_record.push_back(beat);
            open_direction = 1;
            if (tag[5]) begin
                match_reverse();
                rev_record.delete();
                open_direction = -1;
            end
        end
    endtask

    // Flip the requested tag bits of one record of direction +inject_direction from its beat +inject_from on
    task automatic inject_tag_bits(inout logic [79:0] beat);
        if (inject_tag == '0 || beat[79] != inject_direction || inject_state == 2) begin
            return;
        end
        inject_beat = beat[70] ? 0 : inject_beat + 1;
        if (inject_state == 0 && inject_beat >= inject_from) begin
            inject_state = 1;
        end
        if (inject_state == 1) begin
            note($sformatf("flip tag bits %04h of beat %0d, %s", inject_tag, inject_beat, beat_text(beat)));
            beat[79:64] = beat[79:64] ^ inject_tag;
            if (beat[69]) begin
                inject_state = 2;
            end
        end
    endtask

    // Drive rec_ready and sample the record port once a cycle
    initial begin
        logic [79:0] beat;
        logic [79:0] taken;
        bit in_reset;

        rec_ready = 1'b1;
        wait (loaded);
        forever begin
            @(posedge cclk);
            cclk_cycle = cclk_cycle + 1;
            #0.15;
            rec_ready = next_ready();
            if (!rec_ready) begin
                ready_dropped_since_beat = 1;
            end
            #0.10;

            in_reset = !cclk_rst_n;
            beat = {rec_tag, rec_data};
            protocol_cycles = protocol_cycles + 1;

            // Check that no record is presented in cclk reset, allowing three edges at first for netlist flops that start at random
            if (in_reset) begin
                cclk_reset_samples = cclk_reset_samples + 1;
            end else begin
                cclk_reset_samples = 0;
                cclk_released = 1;
            end
            if (in_reset && rec_valid && cclk_reset_samples >= (cclk_released ? 2 : 4)) begin
                fail("rec_valid high while cclk is in reset");
            end

            // Check that a stalled record is held
            if (cclk_released && previous_valid && !previous_ready && !in_reset && !previous_in_reset) begin
                if (!rec_valid) begin
                    fail($sformatf("rec_valid dropped while stalled, record %s", beat_text(previous_beat)));
                end else if (beat != previous_beat) begin
                    fail($sformatf("record changed while stalled: %s became %s", beat_text(previous_beat),
                                   beat_text(beat)));
                end
            end

            if (rec_valid && rec_ready && !in_reset) begin
                taken = beat;
                inject_tag_bits(taken);
                take_beat(taken);
            end

            previous_valid = rec_valid;
            previous_ready = rec_ready;
            previous_beat = beat;
            previous_in_reset = in_reset;
        end
    end

    // Watch the register port for acks out of place
    initial begin
        wait (loaded);
        forever begin
            @(posedge pclk);
            #3.0;
            if (!pclk_rst_n) begin
                pclk_reset_samples = pclk_reset_samples + 1;
            end else begin
                pclk_reset_samples = 0;
                pclk_released = 1;
            end
            if (reg_ack && !pclk_rst_n && pclk_reset_samples >= (pclk_released ? 2 : 4)) begin
                fail("reg_ack while pclk is in reset");
            end
            if (pclk_released && reg_ack && !reg_req) begin
                fail("reg_ack without reg_req");
            end
            if (pclk_released && reg_ack && previous_ack) begin
                fail("reg_ack high for two cycles");
            end
            previous_ack = reg_ack;
            pclk_previous_in_reset = !pclk_rst_n;
        end
    end

    // Check one completed register transfer
    task automatic check_register(input reg_request_t request, input logic [31:0] value);
        logic [31:0] masked;
        masked = value & request.mask;
        case (request.kind)
            3'(REQ_EQUAL): begin
                register_checks = register_checks + 1;
                if (masked != request.data) begin
                    fail($sformatf("register %02h read %08h, expected %08h under mask %08h", request.addr, value,
                                   request.data, request.mask));
                end
            end
            3'(REQ_RANGE): begin
                register_checks = register_checks + 1;
                if (masked < request.minimum || masked > request.maximum) begin
                    fail($sformatf("register %02h read %08h, expected %0d to %0d under mask %08h", request.addr,
                                   value, request.minimum, request.maximum, request.mask));
                end else begin
                    note($sformatf("register %02h = %0d (%08h)", request.addr, masked, value));
                end
            end
            3'(REQ_MEASURE): begin
                measure_value[request.slot] = value;
                measure_done[request.slot] = 1;
            end
            default: begin
            end
        endcase
    endtask

    // Serve register requests in order, back to back when they queue up
    initial begin
        reg_request_t request;
        realtime slot_time;
        realtime start_time;
        int waited;
        bit acked;

        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        slot_time = -1.0;
        wait (loaded);
        forever begin
            wait (reg_queue.size() > 0);
            request = reg_queue[0];
            reg_busy = 1;
            if ($realtime != slot_time) begin
                @(posedge pclk);
                #1.0;
            end
            start_time = $realtime;
            reg_req = 1'b1;
            reg_we = (request.kind == 3'(REQ_WRITE));
            reg_addr = request.addr;
            reg_wdata = request.data;

            // Wait for the acknowledge, not counting cycles in pclk reset
            waited = 0;
            acked = 0;
            #1.0;
            if (reg_ack) begin
                fail($sformatf("reg_ack in the first cycle of the request to %02h, before the tap saw it",
                               request.addr));
            end
            while (waited < REG_ACK_LIMIT) begin
                @(posedge pclk);
                #2.0;
                if (pclk_rst_n) begin
                    waited = waited + 1;
                end
                if (reg_ack) begin
                    acked = 1;
                    break;
                end
            end
            if (!acked) begin
                fail($sformatf("no reg_ack within %0d cycles for the request to %02h", REG_ACK_LIMIT, request.addr));
            end else begin
                if (request.kind == 3'(REQ_MEASURE)) begin
                    measure_time[request.slot] = start_time;
                end
                check_register(request, reg_rdata);
            end

            // End the transfer at the next edge
            @(posedge pclk);
            #1.0;
            slot_time = $realtime;
            void'(reg_queue.pop_front());
            if (reg_queue.size() == 0) begin
                reg_req = 1'b0;
                reg_we = 1'b0;
            end
            reg_busy = 0;
        end
    end

    task automatic queue_request(input int kind, input logic [7:0] addr, input logic [31:0] data,
                                 input logic [31:0] mask, input logic [31:0] minimum,
                                 input logic [31:0] maximum, input int slot);
        reg_request_t request;
        request.kind = 3'(kind);
        request.addr = addr;
        request.data = data;
        request.mask = mask;
        request.minimum = minimum;
        request.maximum = maximum;
        request.slot = 8'(slot);
        reg_queue.push_back(request);
    endtask

    // Drive one reset
    task automatic set_reset(input int domain, input bit level);
        case (domain)
            0: begin
                if (!level && cclk_rst_n) begin
                    cut_open_records();
                end
                cclk_rst_n = level;
            end
            1: fck0_rst_n = level;
            2: fck1_rst_n = level;
            3: rck_rst_n = level;
            4: pclk_rst_n = level;
            default: fail($sformatf("event names reset domain %0d", domain));
        endcase
    endtask

    // Play the case's events in time order
    task automatic play_events();
        logic [127:0] entry;
        longint time_ps;
        logic [7:0] kind;
        logic [7:0] argument;

        for (int i = 0; i < event_count; i++) begin
            entry = events[i];
            time_ps = longint'(entry[127:80]);
            kind = entry[79:72];
            argument = entry[71:64];
            wait_until_ps(time_ps);
            case (kind)
                EVENT_RESET_ASSERT: begin
                    note($sformatf("assert reset of domain %0d", argument));
                    set_reset(int'(argument), 1'b0);
                end
                EVENT_RESET_RELEASE: begin
                    note($sformatf("release reset of domain %0d", argument));
                    set_reset(int'(argument), 1'b1);
                end
                EVENT_READY: begin
                    note($sformatf("rec_ready %0d", entry[0]));
                    ready_random = 0;
                    ready_level = entry[0];
                end
                EVENT_READY_RANDOM: begin
                    note($sformatf("rec_ready random, %0d of 256", entry[7:0]));
                    ready_random = 1;
                    ready_threshold = int'(entry[7:0]);
                    ready_state = {entry[31:16], ~entry[31:16]} | 32'h1;
                end
                EVENT_REG_WRITE: begin
                    note($sformatf("write register %02h = %08h", argument, entry[31:0]));
                    queue_request(REQ_WRITE, argument, entry[31:0], '1, '0, '0, 0);
                end
                EVENT_REG_READ: begin
                    queue_request(REQ_EQUAL, argument, entry[31:0], entry[63:32], '0, '0, 0);
                end
                EVENT_LANE_STOP: begin
                    note($sformatf("stop lane clock %0d", argument));
                    case (argument)
                        8'd1: u_fwd0_lane.enabled = 0;
                        8'd2: u_fwd1_lane.enabled = 0;
                        8'd3: u_rev_lane.enabled = 0;
                        default: fail($sformatf("event stops lane clock %0d", argument));
                    endcase
                end
                EVENT_LANE_START: begin
                    note($sformatf("restart lane clock %0d", argument));
                    case (argument)
                        8'd1: u_fwd0_lane.enabled = 1;
                        8'd2: u_fwd1_lane.enabled = 1;
                        8'd3: u_rev_lane.enabled = 1;
                        default: fail($sformatf("event restarts lane clock %0d", argument));
                    endcase
                end
                default: fail($sformatf("unknown event type %02h", kind));
            endcase
        end
    endtask

    // Find a quiet start for the throughput window
    function automatic longint window_start_ps();
        longint start;
        start = 0;
        for (int i = 0; i < event_count; i++) begin
            if (longint'(events[i][127:80]) < end_time_ps / 2 && longint'(events[i][127:80]) > start) begin
                start = longint'(events[i][127:80]);
            end
        end
        return start + 1000000;
    endfunction

    // Read block counters over whole numbers of blocks on each direction
    task automatic measure_throughput(input bit peak);
        longint start_ps;
        longint fwd_block_ps;
        longint rev_block_ps;
        longint fwd_blocks;
        longint rev_blocks;
        real fwd_span_us;
        real rev_span_us;
        real fwd_rate;
        real rev_rate;
        longint fwd_taken;
        longint rev_taken;
        longint drops;
        longint fwd_close_ps;
        longint rev_close_ps;

        start_ps = window_start_ps();
        fwd_block_ps = longint'(FWD_BLOCK_WORDS) * u_fwd0_lane.period_ps;
        rev_block_ps = longint'(REV_BLOCK_WORDS) * u_rev_lane.period_ps;
        fwd_blocks = (end_time_ps - start_ps - 200000) / fwd_block_ps;
        rev_blocks = (end_time_ps - start_ps - 200000) / rev_block_ps;
        if (fwd_blocks < 20 || (!peak && rev_blocks < 8)) begin
            fail($sformatf("throughput window too short: %0d forward and %0d reverse blocks", fwd_blocks, rev_blocks));
            return;
        end

        wait_until_ps(start_ps);
        note("open the throughput window");
        queue_request(REQ_MEASURE, REG_FWD_BLOCKS, '0, '1, '0, '0, 0);
        queue_request(REQ_MEASURE, REG_REV_BLOCKS, '0, '1, '0, '0, 1);
        queue_request(REQ_MEASURE, REG_BLOCK_DROPS, '0, '1, '0, '0, 2);
        wait (measure_done[0] && measure_done[1] && measure_done[2]);

        fwd_close_ps = longint'(measure_time[0] * 1000.0) + fwd_blocks * fwd_block_ps;
        rev_close_ps = longint'(measure_time[1] * 1000.0) + rev_blocks * rev_block_ps;

        // Close each window on time, the earlier one first
        if (!peak && rev_close_ps < fwd_close_ps) begin
            wait_until_ps(rev_close_ps);
            queue_request(REQ_MEASURE, REG_REV_BLOCKS, '0, '1, '0, '0, 4);
        end
        wait_until_ps(fwd_close_ps);
        queue_request(REQ_MEASURE, REG_FWD_BLOCKS, '0, '1, '0, '0, 3);
        queue_request(REQ_MEASURE, REG_BLOCK_DROPS, '0, '1, '0, '0, 5);
        if (!peak && rev_close_ps >= fwd_close_ps) begin
            wait_until_ps(rev_close_ps);
            queue_request(REQ_MEASURE, REG_REV_BLOCKS, '0, '1, '0, '0, 4);
        end
        wait (measure_done[3] && measure_done[5] && (peak || measure_done[4]));

        // Work out the lane bytes taken in over each window
        fwd_taken = longint'(measure_value[3] - measure_value[0]);
        rev_taken = longint'(measure_value[4] - measure_value[1]);
        drops = longint'(measure_value[5] - measure_value[2]);
        fwd_span_us = measure_time[3] / 1000.0 - measure_time[0] / 1000.0;
        rev_span_us = measure_time[4] / 1000.0 - measure_time[1] / 1000.0;
        fwd_rate = real'(fwd_taken * FWD_BLOCK_WORDS * 8) / fwd_span_us;
        note($sformatf("forward: %0d of %0d offered blocks in %0.3f us, %0d blocks dropped in the window",
                       fwd_taken, fwd_blocks, fwd_span_us, drops));
        if (peak) begin
            $display("FIGURE fwd_peak_mbps %0.1f", fwd_rate);
            return;
        end
        rev_rate = real'(rev_taken * REV_BLOCK_WORDS * 4) / rev_span_us;
        note($sformatf("reverse: %0d of %0d offered blocks in %0.3f us", rev_taken, rev_blocks, rev_span_us));
        if (drops != 0) begin
            fail($sformatf("%0d blocks dropped at full lane rate", drops));
        end
        $display("FIGURE fwd_mbps %0.1f", fwd_rate);
        $display("FIGURE rev_mbps %0.1f", rev_rate);
        $display("FIGURE cycles %0d", end_time_ps / cclk_period_ps);
        $display("FIGURE steady_from_ns %0d", longint'(measure_time[0]));
        $display("FIGURE steady_to_ns %0d", longint'(measure_time[3]));
    endtask

    // Read the end-of-case registers and settle the expected records
    task automatic finish_case();
        logic [127:0] check;
        logic [63:0] item;
        int left;

        wait_until_ps(end_time_ps);
        matching_closed = 1;
        note($sformatf("end time: %0d forward and %0d reverse records seen, checking %0d registers",
                       fwd_records_seen, rev_records_seen, reg_check_count));
        for (int i = 0; i < reg_check_count; i++) begin
            check = reg_checks[i];
            queue_request(REQ_RANGE, check[127:120], '0, check[95:64], check[63:32], check[31:0], 0);
        end
        wait (reg_queue.size() == 0 && !reg_busy);

        // Every item left must be optional
        left = 0;
        for (int i = fwd_item_index; i < fwd_item_count; i++) begin
            item = fwd_items[i];
            if (item[63:60] != ITEM_OPTIONAL) begin
                left = left + 1;
                if (left <= 5) begin
                    fail($sformatf("forward item %0d (kind %0d, sequence %0d) never released", i, item[63:60],
                                   item[39:32]));
                end
            end
        end
        if (left > 5) begin
            fail($sformatf("%0d forward items never released in all", left));
        end
        left = 0;
        for (int i = rev_item_index; i < rev_item_count; i++) begin
            item = rev_items[i];
            if (item[63:60] != ITEM_OPTIONAL) begin
                left = left + 1;
                if (left <= 5) begin
                    fail($sformatf("reverse item %0d (%s) never logged", i, beat_text(rev_beats[item[23:0]])));
                end
            end
        end
        if (left > 5) begin
            fail($sformatf("%0d reverse items never logged in all", left));
        end
        if (fwd_record.size() > 0 || rev_record.size() > 0) begin
            fail("a record that started before the end time is still open");
        end
        if (late_records > 0) begin
            note($sformatf("%0d records started after the end time and were not matched", late_records));
        end
        if (u_fwd0_lane.ran_out || u_fwd1_lane.ran_out || u_rev_lane.ran_out) begin
            fail("a lane ran out of words before the end");
        end
    endtask

    // Stop a run that overruns its end time
    bit case_running = 0;

    initial begin
        wait (case_running);
        wait_until_ps(end_time_ps + 30000000);
        if (case_running) begin
            fail("watchdog: the case did not finish 30 us after its end time");
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Clear the checking state
    task automatic clear_case_state();
        fwd_record.delete();
        rev_record.delete();
        open_direction = -1;
        fwd_resync = 0;
        rev_resync = 0;
        fwd_item_index = 0;
        rev_item_index = 0;
        fwd_records_seen = 0;
        rev_records_seen = 0;
        missing_records_seen = 0;
        matching_closed = 0;
        fwd_ignored = 0;
        rev_ignored = 0;
        late_records = 0;
        ready_random = 0;
        ready_level = 1;
        previous_valid = 0;
        previous_ready = 0;
        previous_in_reset = 1;
        cclk_reset_samples = 0;
        cclk_released = 0;
        previous_ack = 0;
        pclk_previous_in_reset = 1;
        pclk_reset_samples = 0;
        pclk_released = 0;
        ready_dropped_since_beat = 1;
        foreach (measure_done[i]) begin
            measure_done[i] = 0;
        end
    endtask

    // Start with every reset asserted and nothing counted
    task automatic init_bench();
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        cclk_rst_n = 1'b0;
        fck0_rst_n = 1'b0;
        fck1_rst_n = 1'b0;
        rck_rst_n = 1'b0;
        pclk_rst_n = 1'b0;
        ready_threshold = 256;
        ready_state = 32'h1;
        reg_busy = 0;
        loaded = 0;
        case_running = 0;
        clear_case_state();
    endtask

    // Print the totals and the verdict
    task automatic report_run();
        note($sformatf("%0d records matched (%0d of them missing records in the last case), %0d register checks, %0d record-port cycles watched, worst forward gap %0d cycles",
                       record_checks, missing_records_seen, register_checks, protocol_cycles, fwd_worst_gap));
        if (record_checks + register_checks == 0) begin
            fail("the run checked nothing");
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Run the case that +test names
    initial begin
        init_bench();
        show_records = $test$plusargs("show_records");
        if ($test$plusargs("all_errors")) begin
            printed_errors = 1000000;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("inject_tag=%h", inject_tag)) begin
            void'($value$plusargs("inject_from=%d", inject_from));
            void'($value$plusargs("inject_direction=%d", inject_direction));
            note($sformatf("bad input: tag bits %04h flipped in one %s record from its beat %0d on", inject_tag,
                           inject_direction ? "reverse" : "forward", inject_from));
        end
        load_case(test_name);
        if (loaded) begin
            run_case();
        end
        report_run();
    end

    // Play, measure and settle the case
    task automatic run_case();
        real period_ns;

        // Check the tool's period against the case's cclk
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns * 1000.0 > real'(cclk_period_ps) * 1.01 || period_ns * 1000.0 < real'(cclk_period_ps) * 0.99) begin
                fail($sformatf("+period_ns=%0.4f differs from the case's cclk period of %0d ps", period_ns,
                               cclk_period_ps));
            end
        end

        case_running = 1;
        u_fwd0_lane.started = 1;
        u_fwd1_lane.started = 1;
        u_rev_lane.started = 1;

        fork
            play_events();
            begin
                if (test_name == "workload") begin
                    measure_throughput(0);
                end else if (test_name == "capacity") begin
                    measure_throughput(1);
                end
            end
        join
        finish_case();
        case_running = 0;
    endtask

endmodule
