// Record output testbench
`timescale 1ns/1ps
module tb_record_out;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fwd_record_en = 1'b1;
    logic        rev_record_en = 1'b1;
    logic        rb_valid = 1'b0;
    logic [63:0] rb_data = '0;
    logic [15:0] rb_tag = '0;
    logic        cr_return;
    logic        rv_valid = 1'b0;
    logic        rv_ready;
    logic [31:0] rv_data = '0;
    logic [15:0] rv_tag = '0;
    logic        rec_valid;
    logic        rec_ready = 1'b1;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;

    int          break_mode = 0;
    int          errors = 0;
    int          cycle = 0;
    bit          manual = 1'b0;
    bit          judge = 1'b1;
    logic [79:0] port_beats [$];

    tap_record_out dut (
        .clk(clk),
        .rst_n(rst_n),
        .fwd_record_en(fwd_record_en),
        .rev_record_en(rev_record_en),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .rb_tag(rb_tag),
        .cr_return(cr_return),
        .rv_valid(rv_valid),
        .rv_ready(rv_ready),
        .rv_data(rv_data),
        .rv_tag(rv_tag),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_tag(rec_tag)
    );

    always #0.4445 clk = !clk;

    // Sources: records of random length, sequence numbers counting up
    int          fwd_records = 0;
    int          rev_records = 0;
    int          fwd_limit = 0;
    int          rev_limit = 0;
    int          credits = 6;
    int          fwd_beat = 0;
    int          fwd_length = 1;
    int          rev_beat = 0;
    int          rev_length = 1;
    int          fwd_rate = 100;
    int          ready_rate = 100;
    int          rev_rate = 60;
    logic [63:0] fwd_expect [$];
    logic [63:0] rev_expect [$];
    logic [15:0] fwd_expect_tag [$];
    logic [15:0] rev_expect_tag [$];
    int          fwd_sent = 0;

    function automatic logic [15:0] make_tag(input logic reverse, input int record, input int beat, input int length);
        return {reverse, 8'(record), (beat == 0), (beat == length - 1), 2'd1, 2'd2, 1'b0};
    endfunction

    // Forward source, spending one credit a beat like the release engine
    always @(posedge clk) begin
        if (manual) begin
        end else if (!rst_n) begin
            credits <= 6;
            rb_valid <= 1'b0;
        end else begin
            logic send;
            send = ((credits - (rb_valid ? 1 : 0) + (cr_return ? 1 : 0) > 0) || break_mode == 2)
                && (fwd_records < fwd_limit) && ($urandom_range(99) < fwd_rate);
            credits <= credits - (send ? 1 : 0) + (cr_return ? 1 : 0);
            if (credits < 0) begin
                $display("ERROR cycle %0d: credits below zero", cycle);
                errors++;
            end
            rb_valid <= send;
            if (send) begin
                logic [63:0] data;
                logic [15:0] tag;
                data = {32'(fwd_records), 32'(fwd_beat) ^ 32'h0f0f_0000};
                tag = make_tag(1'b0, fwd_records, fwd_beat, fwd_length);
                rb_data <= (break_mode == 1 && fwd_sent == 100) ? data ^ 64'd1 : data;
                rb_tag <= tag;
                fwd_sent <= fwd_sent + 1;
                if (fwd_record_en) begin
                    fwd_expect.push_back(data);
                    fwd_expect_tag.push_back(tag);
                end
                if (fwd_beat == fwd_length - 1) begin
                    fwd_beat <= 0;
                    fwd_length <= $urandom_range(30, 1);
                    fwd_records <= fwd_records + 1;
                end else begin
                    fwd_beat <= fwd_beat + 1;
                end
            end
        end
    end

    // Reverse source, valid/ready, holding its beat until taken
    always @(posedge clk) begin
        if (manual) begin
        end else if (!rst_n) begin
            rv_valid <= 1'b0;
        end else begin
            logic next;
            int   beat;
            int   length;
            int   record;
            beat = rev_beat;
            length = rev_length;
            record = rev_records;
            if (rv_valid && rv_ready) begin
                if (rev_record_en) begin
                    rev_expect.push_back({32'd0, rv_data});
                    rev_expect_tag.push_back(rv_tag);
                end
                if (beat == length - 1) begin
                    beat = 0;
                    length = $urandom_range(59, 1);
                    record = record + 1;
                end else begin
                    beat = beat + 1;
                end
            end
            next = (record < rev_limit) && (rv_valid && !rv_ready || $urandom_range(99) < rev_rate);
            rev_beat <= beat;
            rev_length <= length;
            rev_records <= record;
            if (!(rv_valid && !rv_ready)) begin
                rv_valid <= next;
                rv_data <= {8'(record), 8'hee, 16'(beat)};
                rv_tag <= make_tag(1'b1, record, beat, length);
            end
        end
    end

    // Port checks: order per direction, whole records, data held under backpressure
    logic        open_valid = 1'b0;
    logic        open_reverse = 1'b0;
    logic        held_valid = 1'b0;
    logic        reset_edge = 1'b0;
    logic [79:0] held_beat;
    int          records_out = 0;
    logic        last_reverse = 1'b0;
    int          rr_check = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (held_valid && (!rec_valid || {rec_tag, rec_data} !== held_beat)) begin
                $display("ERROR cycle %0d: beat changed while stalled", cycle);
                errors++;
            end
            held_valid <= rec_valid && !rec_ready;
            held_beat <= {rec_tag, rec_data};
        end
        // Judge rec_valid from the second edge of a reset, because the first edge is the one that clears it
        reset_edge <= !rst_n;
        if (!rst_n && reset_edge && rec_valid) begin
            $display("ERROR cycle %0d: rec_valid during reset", cycle);
            errors++;
        end
        if (manual && rst_n && rec_valid && rec_ready) begin
            port_beats.push_back({rec_tag, rec_data});
        end
        if (!manual && judge && rst_n && rec_valid && rec_ready) begin
            logic [63:0] data;
            logic [15:0] tag;
            if (open_valid && (rec_tag[15] != open_reverse)) begin
                $display("ERROR cycle %0d: records interleaved", cycle);
                errors++;
            end
            if (!open_valid && !rec_tag[6]) begin
                $display("ERROR cycle %0d: record without a first beat", cycle);
                errors++;
            end
            if (rec_tag[15] ? rev_expect.size() == 0 : fwd_expect.size() == 0) begin
                $display("ERROR cycle %0d: unexpected beat %h/%h", cycle, rec_tag, rec_data);
                errors++;
            end else begin
                data = rec_tag[15] ? rev_expect.pop_front() : fwd_expect.pop_front();
                tag = rec_tag[15] ? rev_expect_tag.pop_front() : fwd_expect_tag.pop_front();
                if (data !== rec_data || tag !== rec_tag) begin
                    $display("ERROR cycle %0d: beat %h/%h, expected %h/%h", cycle, rec_tag, rec_data, tag, data);
                    errors++;
                end
            end
            open_valid <= !rec_tag[5];
            open_reverse <= rec_tag[15];
            if (rec_tag[5]) begin
                records_out <= records_out + 1;
                if (rr_check && records_out > 0 && rec_tag[15] == last_reverse && fwd_records < fwd_limit
                    && rev_records < rev_limit) begin
                    $display("ERROR cycle %0d: round robin broken, two records of direction %0d", cycle, rec_tag[15]);
                    errors++;
                end
                last_reverse <= rec_tag[15];
            end
        end
    end

    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    task automatic run_until_drained(input int limit);
        int waited;
        waited = 0;
        while ((fwd_records < fwd_limit || rev_records < rev_limit || fwd_expect.size() != 0
                || rev_expect.size() != 0 || rec_valid) && waited < limit) begin
            tick();
            waited++;
        end
        if (waited == limit) begin
            $display("ERROR: traffic did not drain, %0d forward and %0d reverse beats left",
                fwd_expect.size(), rev_expect.size());
            errors++;
        end
    endtask

    // Push a forward record beat by beat, with idle cycles between beats
    task automatic push_forward(input int record, input int beats, input int gap);
        for (int beat = 0; beat < beats; beat++) begin
            rb_valid = 1'b1;
            rb_data = {32'(record), 32'(beat)};
            rb_tag = make_tag(1'b0, record, beat, beats);
            tick();
            rb_valid = 1'b0;
            repeat (gap) tick();
        end
    endtask

    // Present a reverse record, each beat held until taken, with idle cycles between beats
    task automatic present_reverse(input int record, input int beats, input int gap);
        bit taken;
        for (int beat = 0; beat < beats; beat++) begin
            rv_valid = 1'b1;
            rv_data = {8'(record), 8'hee, 16'(beat)};
            rv_tag = make_tag(1'b1, record, beat, beats);
            do begin
                #0.05;
                taken = rv_ready;
                tick();
            end while (!taken);
            rv_valid = 1'b0;
            repeat (gap) tick();
        end
    endtask

    // Start the two sources a chosen number of cycles apart; a negative lead presents the reverse record first
    task automatic race(input int forward_record, input int forward_beats, input int reverse_record,
                        input int reverse_beats, input int forward_lead);
        fork
            begin
                repeat (forward_lead < 0 ? -forward_lead : 0) tick();
                push_forward(forward_record, forward_beats, 0);
            end
            begin
                repeat (forward_lead > 0 ? forward_lead : 0) tick();
                present_reverse(reverse_record, reverse_beats, 0);
            end
        join
    endtask

    // Reset in a cycle chosen by the caller and leave the port idle
    task automatic core_reset();
        rst_n = 1'b0;
        rb_valid = 1'b0;
        rv_valid = 1'b0;
        repeat (3) tick();
        rst_n = 1'b1;
        tick();
        port_beats.delete();
    endtask

    // Name the records that left the port, in order, as F or R with the record number
    function automatic string port_order();
        string order;
        order = "";
        foreach (port_beats[index]) begin
            if (port_beats[index][64 + 6]) begin
                order = {order, $sformatf("%s%0d ", port_beats[index][64 + 15] ? "R" : "F", port_beats[index][64 + 14 -: 8])};
            end
        end
        return order;
    endfunction

    // Check a whole record at a place in the port order
    function automatic bit record_whole(input bit reverse, input int record, input int beats);
        int found;
        found = 0;
        foreach (port_beats[index]) begin
            if (port_beats[index][64 + 15] == reverse && int'(port_beats[index][64 + 14 -: 8]) == record) found++;
        end
        return found == beats;
    endfunction

    task automatic outcome(input string name, input int errors_before);
        if (errors == errors_before) begin
            $display("case interface: %s: pass", name);
        end else begin
            $display("case interface: %s: FAIL (%0d errors)", name, errors - errors_before);
        end
    endtask

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end
        repeat (4) tick();
        rst_n = 1'b1;

        $display("case: both directions saturated, rec_ready high, strict round robin");
        rr_check = 1;
        rev_rate = 100;
        fwd_rate = 100;
        fwd_limit = 40;
        rev_limit = 40;
        tick();
        run_until_drained(20000);
        rr_check = 0;
        rev_rate = 60;
        rev_rate = 60;

        $display("case: random rec_ready at 30 percent, both directions");
        ready_rate = 30;
        fwd_rate = 50;
        fwd_limit = fwd_records + 200;
        rev_limit = rev_records + 100;
        fork
            begin
                while (fwd_records < fwd_limit || fwd_expect.size() != 0 || rev_expect.size() != 0) begin
                    rec_ready = ($urandom_range(99) < ready_rate);
                    tick();
                end
            end
            run_until_drained(200000);
        join
        rec_ready = 1'b1;

        $display("case: rec_ready low for 500 cycles, then released");
        rec_ready = 1'b0;
        fwd_limit = fwd_records + 20;
        rev_limit = rev_records + 20;
        repeat (500) tick();
        if (!rec_valid) begin
            $display("ERROR: no beat presented under backpressure");
            errors++;
        end
        rec_ready = 1'b1;
        run_until_drained(20000);

        $display("case: forward records off, reverse on");
        fwd_record_en = 1'b0;
        fwd_limit = fwd_records + 30;
        rev_limit = rev_records + 10;
        run_until_drained(20000);
        repeat (20) tick();
        if (credits != 6) begin
            $display("ERROR: %0d credits after discarded records, expected 6", credits);
            errors++;
        end
        fwd_record_en = 1'b1;

        $display("case: reverse records off, forward on");
        rev_record_en = 1'b0;
        fwd_limit = fwd_records + 10;
        rev_limit = rev_records + 20;
        run_until_drained(20000);
        rev_record_en = 1'b1;

        $display("case: %0d records passed the port", records_out);

        // Interface outcomes of the record output
        manual = 1'b1;
        rec_ready = 1'b1;
        fwd_record_en = 1'b1;
        rev_record_en = 1'b1;

        // Reset at rest and in mid-traffic, then race a forward and a reverse record
        // A forward beat can leave from the cycle after its push, so a lead of one cycle or less meets the reverse
        // record at the first boundary.
        begin
            int    errors_before;
            string order;
            string lead_two;
            errors_before = errors;
            for (int trial = 0; trial < 16; trial++) begin
                int lead;
                lead = trial % 4 - 1;
                if (trial >= 8) begin
                    judge = 1'b0;
                    credits = 6;
                    fwd_beat = 0;
                    rev_beat = 0;
                    fwd_limit = fwd_records + 1000;
                    rev_limit = rev_records + 1000;
                    manual = 1'b0;
                    repeat (50 + trial * 7) tick();
                    manual = 1'b1;
                end
                core_reset();
                race(1, 3, 2, 3, lead);
                repeat (20) tick();
                order = port_order();
                if (lead <= 1) begin
                    if (order != (break_mode == 3 ? "F1 R2 " : "R2 F1 ")) begin
                        $display("ERROR: reset %s, forward lead %0d: records left as %s", trial >= 8 ? "in mid-traffic" : "at rest", lead, order);
                        errors++;
                    end
                end else begin
                    lead_two = order;
                end
                if (!record_whole(1'b0, 1, 3) || !record_whole(1'b1, 2, 3)) begin
                    $display("ERROR: reset, forward lead %0d: a record is not whole", lead);
                    errors++;
                end
            end
            $display("case interface: 16 resets, reverse first for a forward lead up to 1 cycle, order %s for a lead of 2", lead_two);
            fwd_limit = fwd_records;
            rev_limit = rev_records;
            outcome("after a cclk reset the reverse record goes first", errors_before);
        end

        // Send a reverse record, discard a forward one, then race both directions
        begin
            int    errors_before;
            string order;
            errors_before = errors;
            for (int lead = 0; lead <= 1; lead++) begin
                core_reset();
                present_reverse(1, 2, 0);
                repeat (5) tick();
                fwd_record_en = 1'b0;
                push_forward(2, 4, 0);
                repeat (10) tick();
                fwd_record_en = 1'b1;
                repeat (3) tick();
                race(3, 2, 4, 2, lead);
                repeat (20) tick();
                order = port_order();
                $display("case interface: discarded forward record, forward lead %0d: records left as %s", lead, order);
                if (order != (break_mode == 3 ? "R1 F3 R4 " : "R1 R4 F3 ")) begin
                    $display("ERROR: a discarded forward record did not count as sent");
                    errors++;
                end
            end
            for (int lead = 1; lead <= 2; lead++) begin
                core_reset();
                push_forward(1, 2, 0);
                repeat (10) tick();
                rev_record_en = 1'b0;
                present_reverse(2, 4, 0);
                repeat (10) tick();
                rev_record_en = 1'b1;
                repeat (3) tick();
                race(3, 2, 4, 2, lead);
                repeat (20) tick();
                order = port_order();
                $display("case interface: discarded reverse record, forward lead %0d: records left as %s", lead, order);
                if (order != (break_mode == 3 ? "F1 R4 F3 " : "F1 F3 R4 ")) begin
                    $display("ERROR: a discarded reverse record did not count as sent");
                    errors++;
                end
            end
            outcome("a discarded record counts as sent", errors_before);
        end

        // Set the record enable at every beat of a discarded record
        begin
            int    errors_before;
            int    sent;
            errors_before = errors;
            for (int point = 0; point < 6; point++) begin
                core_reset();
                fwd_record_en = 1'b0;
                fork
                    push_forward(1, 6, 3);
                    begin
                        repeat (point * 4 + 3) tick();
                        fwd_record_en = 1'b1;
                    end
                join
                push_forward(2, 3, 0);
                repeat (20) tick();
                sent = 0;
                foreach (port_beats[index]) sent += int'(port_beats[index][64 + 14 -: 8] == 8'd1);
                if ((break_mode == 3 ? sent == 0 : sent != 0) || !record_whole(1'b0, 2, 3) || port_beats.size() != 3 + sent) begin
                    $display("ERROR: forward enable set after beat %0d of a discarded record: %0d of its beats sent, order %s",
                             point, sent, port_order());
                    errors++;
                end

                core_reset();
                rev_record_en = 1'b0;
                fork
                    present_reverse(1, 6, 3);
                    begin
                        repeat (point * 4 + 3) tick();
                        rev_record_en = 1'b1;
                    end
                join
                present_reverse(2, 3, 0);
                repeat (20) tick();
                sent = 0;
                foreach (port_beats[index]) sent += int'(port_beats[index][64 + 14 -: 8] == 8'd1);
                if ((break_mode == 3 ? sent == 0 : sent != 0) || !record_whole(1'b1, 2, 3) || port_beats.size() != 3 + sent) begin
                    $display("ERROR: reverse enable set after beat %0d of a discarded record: %0d of its beats sent, order %s",
                             point, sent, port_order());
                    errors++;
                end
            end
            $display("case interface: enable set at each of 6 beats of a discarded record, both directions");
            outcome("a record enable set in the middle of a discarded record sends the next record", errors_before);
        end
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
