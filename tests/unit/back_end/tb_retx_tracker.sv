// Retransmission tracker testbench
`timescale 1ns/1ps
module tb_retx_tracker;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] timeout = 16'd32;

    logic        alloc_valid;
    logic [6:0]  alloc_slot;
    logic        alloc_take = 1'b0;
    logic        cp_valid = 1'b0;
    logic [7:0]  cp_seq = '0;
    logic [1:0]  cp_attempt = '0;
    logic [4:0]  cp_length = '0;
    logic [6:0]  cp_slot = '0;
    logic [1:0]  cp_status = '0;
    logic        free_valid = 1'b0;
    logic [6:0]  free_slot = '0;
    logic        vd_valid = 1'b0;
    logic        vd_ack = 1'b0;
    logic [7:0]  vd_seq = '0;
    logic [1:0]  vd_attempt = '0;
    logic        rl_valid;
    logic        rl_ready;
    logic [10:0] rl_addr;
    logic [15:0] rl_tag;
    logic        rl_missing;
    logic [8:0]  rl_mdata;
    logic        cr_return;
    logic        rp_set;
    logic        stale;
    logic        dropped;
    logic [8:0]  missing;
    logic        inferred;
    logic        retransmission;

    logic        wr_valid = 1'b0;
    logic [10:0] wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic        rb_valid;
    logic [63:0] rb_data;
    logic [15:0] rb_tag;
    logic        rv_ready;
    logic        rec_valid;
    logic        rec_ready = 1'b1;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;

    int          break_mode = 0;
    int          errors = 0;
    logic        reset_done = 1'b0;
    int          cycle = 0;

    tap_retx_tracker dut (
        .clk(clk),
        .rst_n(rst_n),
        .timeout(timeout),
        .alloc_valid(alloc_valid),
        .alloc_slot(alloc_slot),
        .alloc_take(alloc_take),
        .cp_valid(cp_valid),
        .cp_seq(cp_seq),
        .cp_attempt(cp_attempt),
        .cp_length(cp_length),
        .cp_slot(cp_slot),
        .cp_status(cp_status),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .vd_valid(vd_valid),
        .vd_ack(vd_ack),
        .vd_seq(vd_seq),
        .vd_attempt(vd_attempt),
        .rl_valid(rl_valid),
        .rl_ready(rl_ready),
        .rl_addr(rl_addr),
        .rl_tag(rl_tag),
        .rl_missing(rl_missing),
        .rl_mdata(rl_mdata),
        .cr_return(cr_return),
        .rp_set(rp_set),
        .stale(stale),
        .dropped(dropped),
        .missing(missing),
        .inferred(inferred),
        .retransmission(retransmission)
    );

    tap_reorder_buffer u_reorder_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .wr_valid(wr_valid),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rl_valid(rl_valid),
        .rl_ready(rl_ready),
        .rl_addr(rl_addr),
        .rl_tag(rl_tag),
        .rl_missing(rl_missing),
        .rl_mdata(rl_mdata),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .rb_tag(rb_tag)
    );

    tap_record_out u_record_out (
        .clk(clk),
        .rst_n(rst_n),
        .fwd_record_en(1'b1),
        .rev_record_en(1'b1),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .rb_tag(rb_tag),
        .cr_return(cr_return),
        .rv_valid(1'b0),
        .rv_ready(rv_ready),
        .rv_data(32'd0),
        .rv_tag(16'd0),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_tag(rec_tag)
    );

    always #0.4445 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    // Words of a copy: its header, then payload words naming sequence, attempt and index
    function automatic logic [63:0] copy_word(input int seq, input int attempt, input int length, input int index);
        if (index == 0) begin
            return {32'h0a00_0000 + 32'(seq), 4'd0, 4'd1, 1'b0, 5'(length), 2'(attempt), 8'(seq), 8'h00};
        end
        return {16'hbeef, 8'(seq), 8'(attempt), 32'(index)};
    endfunction

    // Stand-in packet writer: takes a slot, writes the words, hands over the copy with the last word
    int          slots_taken = 0;

    task automatic send_copy(input int seq, input int attempt, input int length, input int status);
        send_copy_verdict(seq, attempt, length, status, 0, 0, 0, 0);
    endtask

    task automatic send_copy_verdict(input int seq, input int attempt, input int length, input int status,
            input logic with_verdict, input logic ack, input int verdict_seq, input int verdict_attempt);
        int slot;
        while (!alloc_valid) begin
            tick();
        end
        slot = int'(alloc_slot);
        alloc_take = 1'b1;
        tick();
        alloc_take = 1'b0;
        slots_taken++;
        for (int i = 0; i <= length; i++) begin
            wr_valid = 1'b1;
            wr_addr = 11'(30 * slot + i);
            wr_data = copy_word(seq, attempt, length, i);
            if (break_mode == 1 && seq == 5 && i == length) begin
                wr_data = wr_data ^ 64'h1;
            end
            if (i == length) begin
                vd_valid = with_verdict;
                vd_ack = ack;
                vd_seq = 8'(verdict_seq);
                vd_attempt = 2'(verdict_attempt);
                cp_valid = 1'b1;
                cp_seq = 8'(seq);
                cp_attempt = 2'(attempt);
                cp_length = 5'(length);
                cp_slot = 7'(slot);
                cp_status = 2'(status);
            end
            tick();
        end
        wr_valid = 1'b0;
        cp_valid = 1'b0;
        vd_valid = 1'b0;
    endtask

    // Stand-in packet writer at full rate: each header takes the offered slot in its own cycle and the next
    // header follows the last word at once; a header that finds no slot is an error
    task automatic send_burst(input int first, input int count, input int length, input int attempt);
        int slot;
        for (int q = first; q < first + count; q++) begin
            if (!alloc_valid) begin
                $display("ERROR cycle %0d: no slot offered for the copy of %0d", cycle, q % 256);
                errors++;
                alloc_take = 1'b0;
                wr_valid = 1'b0;
                cp_valid = 1'b0;
                while (!alloc_valid) begin
                    tick();
                end
            end
            slot = int'(alloc_slot);
            for (int i = 0; i <= length; i++) begin
                alloc_take = (i == 0);
                wr_valid = 1'b1;
                wr_addr = 11'(30 * slot + i);
                wr_data = copy_word(q % 256, attempt, length, i);
                cp_valid = (i == length);
                cp_seq = 8'(q);
                cp_attempt = 2'(attempt);
                cp_length = 5'(length);
                cp_slot = 7'(slot);
                cp_status = 2'd0;
                tick();
            end
        end
        alloc_take = 1'b0;
        wr_valid = 1'b0;
        cp_valid = 1'b0;
    endtask

    // A packet cut in mid-write gives its slot back
    task automatic send_cut(input int words);
        int slot;
        while (!alloc_valid) begin
            tick();
        end
        slot = int'(alloc_slot);
        alloc_take = 1'b1;
        tick();
        alloc_take = 1'b0;
        for (int i = 0; i < words; i++) begin
            wr_valid = 1'b1;
            wr_addr = 11'(30 * slot + i);
            wr_data = 64'hdead_0000_0000_0000 + 64'(i);
            tick();
        end
        wr_valid = 1'b0;
        free_valid = 1'b1;
        free_slot = 7'(slot);
        tick();
        free_valid = 1'b0;
    endtask

    task automatic send_verdict(input logic ack, input int seq, input int attempt);
        vd_valid = 1'b1;
        vd_ack = ack;
        vd_seq = 8'(seq);
        vd_attempt = 2'(attempt);
        tick();
        vd_valid = 1'b0;
    endtask

    // Expected records: kind 0 packet, 1 missing
    typedef struct {
        int kind;
        int seq;
        int attempt;
        int length;
        int status;
        int inferred;
        int count;
    } record_t;

    record_t     expect_records [$];
    int          beat = 0;
    int          records_seen = 0;
    int          missing_seen = 0;
    int          inferred_seen = 0;
    int          stale_seen = 0;
    int          dropped_seen = 0;
    int          retransmissions_seen = 0;

    task automatic expect_packet(input int seq, input int attempt, input int length, input int status,
            input int inferred_bit);
        record_t r;
        r.kind = 0;
        r.seq = seq;
        r.attempt = attempt;
        r.length = length;
        r.status = status;
        r.inferred = inferred_bit;
        r.count = 0;
        expect_records.push_back(r);
    endtask

    task automatic expect_missing(input int seq, input int count);
        record_t r;
        for (int i = 0; i < count; i++) begin
            r.kind = 1;
            r.seq = (seq + i) % 256;
            r.attempt = 0;
            r.length = 0;
            r.status = 3;
            r.inferred = 0;
            r.count = 1;
            expect_records.push_back(r);
        end
    endtask

    // Judge the ports only after the first reset
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_done <= 1'b1;
        end
        if (rst_n && reset_done) begin
            missing_seen <= missing_seen + int'(missing);
            inferred_seen <= inferred_seen + int'(inferred);
            stale_seen <= stale_seen + int'(stale);
            dropped_seen <= dropped_seen + int'(dropped);
            retransmissions_seen <= retransmissions_seen + int'(retransmission);
        end
        if (rst_n && reset_done && rec_valid && rec_ready) begin
            if (rec_tag[4:3] == 2'd3) begin
                // A missing record covers the next rec_data[8:0] expected missing numbers
                int count;
                count = int'(rec_data[8:0]);
                if (rec_tag !== {1'b0, rec_tag[14:7], 1'b1, 1'b1, 2'd3, 2'd0, 1'b0} || rec_data[63:9] != 0
                        || count == 0 || beat != 0) begin
                    $display("ERROR cycle %0d: malformed missing record %h/%h", cycle, rec_tag, rec_data);
                    errors++;
                end
                for (int i = 0; i < count; i++) begin
                    if (expect_records.size() == 0 || expect_records[0].kind != 1
                            || expect_records[0].seq != (int'(rec_tag[14:7]) + i) % 256) begin
                        $display("ERROR cycle %0d: missing record %0d+%0d, number %0d not expected missing", cycle,
                            rec_tag[14:7], count, (int'(rec_tag[14:7]) + i) % 256);
                        errors++;
                        break;
                    end
                    void'(expect_records.pop_front());
                end
                records_seen++;
            end else if (expect_records.size() == 0) begin
                $display("ERROR cycle %0d: unexpected beat %h/%h", cycle, rec_tag, rec_data);
                errors++;
            end else begin
                record_t     r;
                logic [15:0] tag;
                logic [63:0] data;
                r = expect_records[0];
                tag = {1'b0, 8'(r.seq), (beat == 0), (beat == r.length), 2'(r.status), 2'(r.attempt),
                    1'(r.inferred)};
                data = copy_word(r.seq, r.attempt, r.length, beat);
                if (r.kind != 0 || rec_tag !== tag || rec_data !== data) begin
                    $display("ERROR cycle %0d: beat %h/%h, expected %h/%h", cycle, rec_tag, rec_data, tag, data);
                    errors++;
                end
                if (beat == r.length) begin
                    void'(expect_records.pop_front());
                    beat = 0;
                    records_seen++;
                end else begin
                    beat++;
                end
            end
        end
    end

    task automatic settle(input int cycles);
        repeat (cycles) tick();
    endtask

    task automatic deliver(input int seq, input int length, input int status);
        send_copy(seq, 0, length, status);
        send_verdict(1'b1, seq, 0);
        expect_packet(seq, 0, length, status, 0);
    endtask

    // Every slot is back in the free map or on offer
    task automatic check_slots(input string name);
        int free_slots;
        free_slots = 0;
        for (int i = 0; i < 69; i++) begin
            free_slots += int'(dut.free_map[i]);
        end
        free_slots += int'(alloc_valid);
        if (free_slots != 69) begin
            $display("ERROR: case %s leaves %0d of 69 slots free", name, free_slots);
            errors++;
        end
    endtask

    task automatic check_counts(input string name, input int stale_count, input int dropped_count,
            input int missing_count, input int inferred_count, input int retransmission_count);
        if (stale_seen != stale_count || dropped_seen != dropped_count || missing_seen != missing_count
                || inferred_seen != inferred_count || retransmissions_seen != retransmission_count) begin
            $display("ERROR: case %s counts stale %0d dropped %0d missing %0d inferred %0d retransmissions %0d,",
                name, stale_seen, dropped_seen, missing_seen, inferred_seen, retransmissions_seen);
            $display("       expected %0d %0d %0d %0d %0d", stale_count, dropped_count, missing_count, inferred_count,
                retransmission_count);
            errors++;
        end
    endtask

    task automatic check_done(input string name);
        for (int waited = 0; waited < 5000 && expect_records.size() != 0; waited++) begin
            tick();
        end
        settle(40);
        if (expect_records.size() != 0) begin
            $display("ERROR: case %s, %0d records never came, next sequence %0d", name, expect_records.size(),
                expect_records[0].seq);
            errors++;
            expect_records.delete();
        end
        check_slots(name);
        $display("case %s: %0d records", name, records_seen);
    endtask

    // Wait for the first beat of a record of one number, and return the cycles waited
    task automatic await_record(input int seq, input int limit, output int waited);
        waited = 0;
        while (!(rec_valid && rec_ready && rec_tag[6] && int'(rec_tag[14:7]) == seq) && waited < limit) begin
            tick();
            waited++;
        end
    endtask

    task automatic outcome(input string name, input int errors_before);
        if (errors == errors_before) begin
            $display("case interface: %s: pass", name);
        end else begin
            $display("case interface: %s: FAIL (%0d errors)", name, errors - errors_before);
        end
    endtask

    task automatic restart();
        rst_n = 1'b0;
        settle(3);
        rst_n = 1'b1;
        records_seen = 0;
        beat = 0;
        missing_seen = 0;
        inferred_seen = 0;
        stale_seen = 0;
        dropped_seen = 0;
        retransmissions_seen = 0;
        tick();
    endtask

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end

        // Run a few cycles from the power-up state before the first reset, as a random-start simulation does
        if ($test$plusargs("late_reset")) begin
            rst_n = 1'b1;
            settle(4);
        end
        restart();

        // Free a slot that is already free, which the tracker's own check must catch
        if (break_mode == 2) begin
            free_valid = 1'b1;
            free_slot = 7'd67;
            tick();
            free_valid = 1'b0;
        end

        // Case: in-order delivery; the first attempt-0 copy loads rp
        for (int q = 0; q < 20; q++) begin
            deliver(q, (q * 7) % 30, q % 2);
        end
        check_done("in order");
        check_counts("in order", 0, 0, 0, 0, 0);

        // Case: verdicts in reverse order; release waits for the pointer
        restart();
        for (int q = 30; q < 40; q++) begin
            send_copy(q, 0, q - 30, 0);
            expect_packet(q, 0, q - 30, 0, 0);
        end
        for (int q = 39; q >= 30; q--) begin
            send_verdict(1'b1, q, 0);
        end
        check_done("reverse verdicts");

        // Case: NAK frees the copy, the retransmission is held and delivered in its place
        restart();
        send_copy(50, 0, 3, 0);
        send_copy(51, 0, 4, 0);
        send_copy(52, 0, 5, 1);
        send_verdict(1'b0, 51, 0);
        send_verdict(1'b1, 50, 0);
        send_verdict(1'b1, 52, 0);
        expect_packet(50, 0, 3, 0, 0);
        settle(20);
        send_copy(51, 1, 4, 1);
        send_verdict(1'b1, 51, 1);
        expect_packet(51, 1, 4, 1, 0);
        expect_packet(52, 0, 5, 1, 0);
        check_done("NAK and retransmission");
        check_counts("NAK and retransmission", 0, 0, 0, 0, 1);

        // Case: a retransmission before its NAK replaces the held copy in place; the late NAK is stale
        restart();
        send_copy(60, 0, 6, 0);
        send_copy(60, 1, 7, 0);
        send_verdict(1'b0, 60, 0);
        send_verdict(1'b1, 60, 1);
        expect_packet(60, 1, 7, 0, 0);
        check_done("retransmission before NAK");
        check_counts("retransmission before NAK", 1, 0, 0, 0, 1);

        // Case: ACK of attempt 0 and the copy of attempt 1 in one cycle, the copy goes first
        restart();
        send_copy(70, 0, 2, 0);
        send_copy_verdict(70, 1, 2, 0, 1'b1, 1'b1, 70, 0);
        settle(10);
        send_verdict(1'b1, 70, 1);
        expect_packet(70, 1, 2, 0, 0);
        check_done("copy and ACK in one cycle");
        check_counts("copy and ACK in one cycle", 1, 0, 0, 0, 1);

        // Case: ACKs for copies the tap never held become one missing record
        restart();
        deliver(80, 1, 0);
        send_verdict(1'b1, 81, 0);
        send_verdict(1'b1, 82, 0);
        send_verdict(1'b1, 83, 0);
        expect_missing(81, 3);
        deliver(84, 0, 0);
        check_done("ACK without copy");
        check_counts("ACK without copy", 0, 0, 3, 0, 0);

        // Case: a verdict for a newer attempt than the held one frees it and reads as missing
        restart();
        send_copy(90, 0, 2, 0);
        send_verdict(1'b1, 90, 1);
        expect_missing(90, 1);
        deliver(91, 1, 0);
        check_done("verdict newer than held");
        check_counts("verdict newer than held", 0, 0, 1, 0, 0);

        // Case: an overrun releases the held number without an ACK, the arrival waits in the pending register
        restart();
        send_copy(100, 0, 3, 0);
        expect_packet(100, 0, 3, 0, 1);
        for (int q = 101; q <= 110; q++) begin
            deliver(q, q % 4, 0);
        end
        settle(20);
        send_copy(164, 0, 2, 1);
        for (int q = 111; q <= 163; q++) begin
            send_verdict(1'b1, q, 0);
        end
        expect_missing(111, 53);
        send_verdict(1'b1, 164, 0);
        expect_packet(164, 0, 2, 1, 0);
        check_done("overrun");
        check_counts("overrun", 0, 0, 53, 1, 0);

        // Case: the ACK for rp meets the forced release of the same number, the record is not inferred
        restart();
        send_copy(120, 0, 1, 0);
        settle(10);
        send_copy_verdict(184, 0, 0, 0, 1'b1, 1'b1, 120, 0);
        expect_packet(120, 0, 1, 0, 0);
        for (int q = 121; q <= 183; q++) begin
            send_verdict(1'b1, q, 0);
        end
        expect_missing(121, 63);
        send_verdict(1'b1, 184, 0);
        expect_packet(184, 0, 0, 0, 0);
        check_done("ACK with forced release");
        check_counts("ACK with forced release", 0, 0, 63, 0, 0);

        // Case: with the port stalled the forced releases wait for credits, so a third overrun copy finds both
        // places of the pending queue busy and is dropped; rp still moves past its number, and the late ACK of
        // the number it forced out is stale
        restart();
        rec_ready = 1'b0;
        for (int q = 130; q <= 132; q++) begin
            deliver(q, 29, 0);
        end
        send_copy(133, 0, 1, 0);
        expect_packet(133, 0, 1, 0, 1);
        settle(20);
        send_copy(196, 0, 1, 0);
        send_copy(197, 0, 2, 0);
        send_copy(198, 0, 1, 0);
        expect_missing(134, 62);
        expect_packet(196, 0, 1, 0, 0);
        expect_packet(197, 0, 2, 0, 0);
        expect_missing(198, 1);
        settle(20);
        rec_ready = 1'b1;
        settle(200);
        for (int q = 134; q <= 198; q++) begin
            send_verdict(1'b1, q, 0);
        end
        check_done("pending busy");
        check_counts("pending busy", 1, 1, 63, 1, 0);

        // Case: the ACKs of a whole window are lost, so every later copy proves one number; with the port
        // flowing, copies of three words back to back must each find a slot and a place in the pending queue
        restart();
        for (int q = 0; q < 64; q++) begin
            send_copy(q, 0, 2, 0);
        end
        settle(20);
        for (int q = 0; q < 24; q++) begin
            expect_packet(q, 0, 2, 0, 1);
        end
        for (int q = 24; q < 88; q++) begin
            expect_packet(q, 0, 2, 0, 0);
        end
        send_burst(64, 24, 2, 0);
        settle(40);
        for (int q = 24; q < 88; q++) begin
            send_verdict(1'b1, q, 0);
        end
        check_done("lost block of ACKs");
        check_counts("lost block of ACKs", 0, 0, 0, 24, 0);

        // Case: as above, but every second copy of the window is one word longer than the overrun copies, so
        // the forced releases fall behind the arrivals; 12 copies back to back must each find a slot
        for (int longer = 3; longer <= 4; longer++) begin
            restart();
            for (int q = 0; q < 64; q++) begin
                send_copy(q, 0, ((q % 2) == 1) ? longer : longer - 1, 0);
            end
            settle(20);
            for (int q = 0; q < 12; q++) begin
                expect_packet(q, 0, ((q % 2) == 1) ? longer : longer - 1, 0, 1);
            end
            for (int q = 12; q < 76; q++) begin
                expect_packet(q, 0, (q < 64 && (q % 2) == 1) ? longer : longer - 1, 0, 0);
            end
            send_burst(64, 12, longer - 1, 0);
            settle(40);
            for (int q = 12; q < 76; q++) begin
                send_verdict(1'b1, q, 0);
            end
            check_done($sformatf("lost block of ACKs, window copies up to %0d words", longer + 1));
            check_counts($sformatf("lost block of ACKs, window copies up to %0d words", longer + 1), 0, 0, 0, 12, 0);
        end

        // Case: the ACK of a pending number comes in the cycles around the write of its image to its entry; the
        // verdict must reach the image or the entry, never neither (protocol counterexample 3)
        for (int delay = 0; delay < 8; delay++) begin
            restart();
            expect_packet(0, 0, 29, 0, 1);
            send_copy(0, 0, 29, 0);
            for (int q = 1; q < 64; q++) begin
                send_copy(q, 0, 0, 0);
                send_verdict(1'b1, q, 0);
                expect_packet(q, 0, 0, 0, 0);
            end
            settle(20);
            expect_packet(64, 0, 0, 0, 0);
            send_copy(64, 0, 0, 0);
            settle(delay);
            send_verdict(1'b1, 64, 0);
            check_done($sformatf("ACK of a pending number, %0d cycles after it", delay));
            check_counts($sformatf("ACK of a pending number, %0d cycles after it", delay), 0, 0, 0, 1, 0);
        end

        // Case: a forced release reaches the pending number while window copies keep the table port busy
        // (protocol counterexample 4)
        restart();
        for (int q = 0; q < 64; q++) begin
            send_copy(q, 0, 0, 0);
        end
        for (int q = 1; q < 30; q++) begin
            send_verdict(1'b0, q, 0);
        end
        settle(10);
        for (int q = 0; q < 64; q++) begin
            expect_packet(q, (q >= 1 && q < 30) ? 1 : 0, 0, 0, 1);
        end
        expect_packet(64, 0, 0, 0, 1);
        expect_missing(65, 62);
        expect_packet(127, 0, 0, 0, 0);
        expect_packet(128, 0, 0, 0, 0);
        send_copy(64, 0, 0, 0);
        send_burst(1, 29, 0, 1);
        send_copy(127, 0, 0, 0);
        settle(40);
        send_copy(128, 0, 0, 0);
        for (int q = 65; q < 127; q++) begin
            send_verdict(1'b1, q, 0);
        end
        send_verdict(1'b1, 127, 0);
        send_verdict(1'b1, 128, 0);
        check_done("forced release at the pending number");
        check_counts("forced release at the pending number", 0, 0, 62, 65, 29);
        if (dut.pend_valid[0] || dut.pend_valid[1]) begin
            $display("ERROR: case forced release at the pending number leaves the pending queue busy");
            errors++;
        end

        // Case: a verdict in the overrun range forces the release and waits in the pending register itself
        restart();
        send_copy(140, 0, 2, 0);
        expect_packet(140, 0, 2, 0, 1);
        settle(10);
        send_verdict(1'b1, 204, 0);
        settle(30);
        for (int q = 141; q <= 203; q++) begin
            send_verdict(1'b1, q, 0);
        end
        expect_missing(141, 64);
        check_done("verdict in overrun");
        check_counts("verdict in overrun", 0, 0, 64, 1, 0);

        // Case: NAK and retransmission of the number held in the pending register
        restart();
        rec_ready = 1'b0;
        for (int q = 150; q <= 152; q++) begin
            deliver(q, 29, 0);
        end
        send_copy(153, 0, 1, 0);
        expect_packet(153, 0, 1, 0, 1);
        settle(20);
        send_copy(217, 0, 3, 0);
        send_verdict(1'b0, 217, 0);
        send_copy(217, 1, 4, 1);
        settle(20);
        rec_ready = 1'b1;
        settle(200);
        for (int q = 154; q <= 216; q++) begin
            send_verdict(1'b1, q, 0);
        end
        expect_missing(154, 63);
        send_verdict(1'b1, 217, 1);
        expect_packet(217, 1, 4, 1, 0);
        check_done("retransmission in pending");
        check_counts("retransmission in pending", 0, 0, 63, 1, 1);

        // Case: the timeout releases a NAKed number whose retransmission never comes
        restart();
        timeout = 16'd1;
        send_copy(12, 0, 4, 0);
        send_verdict(1'b0, 12, 0);
        expect_missing(12, 1);
        settle(400);
        check_done("timeout, NAKed number");
        check_counts("timeout, NAKed number", 0, 0, 1, 0, 0);
        timeout = 16'd32;

        // Case: forward traffic stops after a copy whose ACK was lost; the timeout releases it
        restart();
        timeout = 16'd1;
        send_copy(10, 0, 4, 0);
        expect_packet(10, 0, 4, 0, 1);
        settle(200);
        if (records_seen != 0) begin
            $display("ERROR: timeout fired before 256 cycles");
            errors++;
        end
        settle(100);
        check_done("timeout, traffic stops");
        check_counts("timeout, traffic stops", 0, 0, 0, 1, 0);

        // Case: a number that never comes is released as missing by the timeout while a later one waits
        restart();
        deliver(20, 2, 0);
        send_copy(22, 0, 3, 0);
        send_verdict(1'b1, 22, 0);
        expect_missing(21, 1);
        expect_packet(22, 0, 3, 0, 0);
        settle(400);
        check_done("timeout, number lost");
        check_counts("timeout, number lost", 0, 0, 1, 0, 0);
        timeout = 16'd32;

        // Case: copies and verdicts behind the pointer are stale; a cut packet gives its slot back
        restart();
        for (int q = 40; q < 45; q++) begin
            deliver(q, 1, 0);
        end
        settle(20);
        send_copy(35, 0, 2, 0);
        send_verdict(1'b1, 36, 0);
        send_copy(44, 1, 2, 0);
        send_cut(5);
        send_cut(1);
        deliver(45, 0, 0);
        check_done("stale and cut");
        check_counts("stale and cut", 3, 0, 0, 0, 1);

        // Case: an attempt above 0 can not load the pointer
        restart();
        send_copy(5, 1, 1, 0);
        send_verdict(1'b1, 5, 1);
        deliver(6, 1, 0);
        check_done("unset pointer");
        check_counts("unset pointer", 2, 0, 0, 0, 1);

        // Case: four stale attempt-0 copies in a row flush the old window; the next copy loads rp after a gap
        restart();
        deliver(200, 1, 0);
        send_copy(201, 0, 2, 0);
        send_verdict(1'b1, 202, 0);
        expect_packet(201, 0, 2, 0, 1);
        expect_missing(202, 63);
        settle(20);
        for (int q = 191; q <= 194; q++) begin
            send_copy(q, 0, 0, 0);
        end
        settle(150);
        send_copy(195, 0, 1, 0);
        send_verdict(1'b1, 195, 0);
        expect_missing(9, 186);
        expect_packet(195, 0, 1, 0, 0);
        check_done("reload");
        check_counts("reload", 4, 0, 63 + 186, 1, 0);

        // Case: long backpressure holds the release, then every record leaves whole
        restart();
        rec_ready = 1'b0;
        for (int q = 0; q < 40; q++) begin
            deliver(q, (q * 11) % 30, 0);
        end
        settle(300);
        rec_ready = 1'b1;
        check_done("backpressure");

        // Case: random rec_ready under traffic
        restart();
        fork
            begin
                for (int q = 0; q < 50; q++) begin
                    deliver(q, (q * 13) % 30, q % 2);
                end
            end
            begin
                repeat (3000) begin
                    rec_ready = ($urandom_range(99) < 40);
                    tick();
                end
                rec_ready = 1'b1;
            end
        join
        check_done("random ready");

        // Case: full rate after a stall, long packets and single-word packets
        restart();
        rec_ready = 1'b0;
        for (int q = 0; q < 40; q++) begin
            deliver(q, 29, 0);
        end
        settle(50);
        begin
            int start;
            int beats;
            start = cycle;
            rec_ready = 1'b1;
            while (expect_records.size() != 0 && cycle - start < 5000) begin
                tick();
            end
            beats = 40 * 30;
            $display("case throughput: %0d beats of 30-word records in %0d cycles", beats, cycle - start);
            if (cycle - start > beats + beats / 20 + 20) begin
                $display("ERROR: release slower than 0.95 beats a cycle");
                errors++;
            end
        end
        check_done("throughput, 30 words");
        rec_ready = 1'b0;
        for (int q = 40; q < 100; q++) begin
            deliver(q, 0, 0);
        end
        settle(50);
        begin
            int start;
            start = cycle;
            rec_ready = 1'b1;
            while (expect_records.size() != 0 && cycle - start < 5000) begin
                tick();
            end
            $display("case throughput: 60 single-word records in %0d cycles", cycle - start);
            if (cycle - start > 130) begin
                $display("ERROR: single-word records slower than 0.46 a cycle");
                errors++;
            end
        end
        check_done("throughput, 1 word");

        // Case: TIMEOUT lowered to or below the time a held number has waited, and raised above it
        begin
            int errors_before;
            int waited;
            int at_once;
            int slowest;
            errors_before = errors;
            at_once = break_mode == 3 ? 0 : 1;
            slowest = 0;
            for (int trial = 0; trial < 4; trial++) begin
                int initial_value;
                int lowered;
                int delay;
                initial_value = 32;
                lowered = trial < 2 ? 2 : 1;
                delay = trial == 0 ? 516 : 600 + trial * 37;
                restart();
                timeout = 16'(initial_value);
                send_copy(10 + trial, 0, 2, 0);
                expect_packet(10 + trial, 0, 2, 0, 1);
                settle(delay);
                if (records_seen != 0) begin
                    $display("ERROR: number %0d released before TIMEOUT changed", 10 + trial);
                    errors++;
                end
                timeout = 16'(lowered);
                await_record(10 + trial, 2000, waited);
                $display("case interface: TIMEOUT %0d to %0d after %0d cycles, released %0d cycles later", initial_value,
                    lowered, delay, waited);
                if ((waited <= 12) != at_once) begin
                    $display("ERROR: TIMEOUT %0d at or below the %0d cycles waited did not expire at once", lowered, delay);
                    errors++;
                end
                if (waited > slowest) slowest = waited;
                check_done($sformatf("TIMEOUT lowered to %0d", lowered));
                check_counts($sformatf("TIMEOUT lowered to %0d", lowered), 0, 0, 0, 1, 0);
            end

            // Raise it above the wait: no release at once, and one by the new limit
            restart();
            timeout = 16'd1;
            send_copy(20, 0, 2, 0);
            expect_packet(20, 0, 2, 0, 1);
            settle(100);
            timeout = 16'd3;
            await_record(20, 1200, waited);
            $display("case interface: TIMEOUT 1 to 3 after 100 cycles, released %0d cycles later", waited);
            if ((waited <= 12) == at_once || waited + 100 > 3 * 256 + 12) begin
                $display("ERROR: TIMEOUT raised above the wait released the number %0d cycles after the change", waited);
                errors++;
            end
            check_done("TIMEOUT raised");

            // Write 0 before the limit: the number waits for its ACK
            restart();
            timeout = 16'd4;
            send_copy(30, 0, 2, 0);
            settle(500);
            timeout = 16'd0;
            settle(3000);
            if ((records_seen == 0) != at_once) begin
                $display("ERROR: TIMEOUT 0 did not stop the timeout, %0d records", records_seen);
                errors++;
            end
            send_verdict(1'b1, 30, 0);
            if (records_seen == 0) expect_packet(30, 0, 2, 0, 0);
            check_done("TIMEOUT 0");
            timeout = 16'd32;
            $display("case interface: lowered TIMEOUT released the number within %0d cycles", slowest);
            outcome("a TIMEOUT at or below the time waited expires at once, 0 stops it", errors_before);
        end

        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
