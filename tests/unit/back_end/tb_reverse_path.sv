// Reverse path testbench
`timescale 1ns/1ps
module tb_reverse_path;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rd_valid = 1'b0;
    logic [31:0] rd_data = '0;
    logic [5:0]  rd_index = '0;
    logic [1:0]  rd_status = '0;
    logic [7:0]  rd_count = '0;
    logic        vd_valid;
    logic        vd_ack;
    logic [7:0]  vd_seq;
    logic [1:0]  vd_attempt;
    logic        rw_valid;
    logic [31:0] rw_data;
    logic        rw_first;
    logic        rw_last;
    logic [5:0]  rw_length;
    logic [7:0]  rw_seq;
    logic [1:0]  rw_attempt;
    logic [1:0]  rw_status;
    logic        rw_abort;
    logic        header_error;
    logic        rv_valid;
    logic        rv_ready;
    logic [31:0] rv_data;
    logic [15:0] rv_tag;
    logic        frame_dropped;
    logic        cr_return;
    logic        rec_valid;
    logic        rec_ready = 1'b1;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;

    int          break_mode = 0;
    int          errors = 0;

    tap_frame_parser u_parser (
        .clk(clk),
        .rst_n(rst_n),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_index(rd_index),
        .rd_status(rd_status),
        .rd_count(rd_count),
        .vd_valid(vd_valid),
        .vd_ack(vd_ack),
        .vd_seq(vd_seq),
        .vd_attempt(vd_attempt),
        .rw_valid(rw_valid),
        .rw_data(rw_data),
        .rw_first(rw_first),
        .rw_last(rw_last),
        .rw_length(rw_length),
        .rw_seq(rw_seq),
        .rw_attempt(rw_attempt),
        .rw_status(rw_status),
        .rw_abort(rw_abort),
        .header_error(header_error)
    );

    tap_rev_record_buffer u_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .rw_valid(rw_valid),
        .rw_data(rw_data),
        .rw_first(rw_first),
        .rw_last(rw_last),
        .rw_length(rw_length),
        .rw_seq(rw_seq),
        .rw_attempt(rw_attempt),
        .rw_status(rw_status),
        .rw_abort(rw_abort),
        .rv_valid(rv_valid),
        .rv_ready(rv_ready),
        .rv_data(rv_data),
        .rv_tag(rv_tag),
        .frame_dropped(frame_dropped)
    );

    tap_record_out u_record_out (
        .clk(clk),
        .rst_n(rst_n),
        .fwd_record_en(1'b1),
        .rev_record_en(1'b1),
        .rb_valid(1'b0),
        .rb_data(64'd0),
        .rb_tag(16'd0),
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

    function automatic logic [7:0] crc8(input logic [31:0] word);
        logic [7:0] crc;
        crc = 8'h00;
        for (int i = 31; i >= 8; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ word[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // Generated stream: frames of type 1 (ACK), 2 (NAK) and 3 (data)
    localparam int MAX_BLOCKS = 200;
    localparam int MAX_FRAMES = 1000;

    logic [31:0] block_word [MAX_BLOCKS][60];
    logic [1:0]  block_status [MAX_BLOCKS];
    logic        block_lost [MAX_BLOCKS];
    int          blocks;

    logic [31:0] frame_word [MAX_FRAMES][59];
    int          frame_length [MAX_FRAMES];
    int          frame_block [MAX_FRAMES];
    int          frame_index [MAX_FRAMES];
    int          frame_end_block [MAX_FRAMES];
    logic        frame_corrupt [MAX_FRAMES];
    int          frames;

    task automatic generate_case(input int kind, input int count, input int max_length);
        int block;
        int index;
        frames = count;
        block = 0;
        index = 1;
        for (int b = 0; b < MAX_BLOCKS; b++) begin
            block_status[b] = 2'd0;
            block_lost[b] = 1'b0;
            for (int i = 0; i < 60; i++) begin
                block_word[b][i] = 32'd0;
            end
        end
        for (int f = 0; f < count; f++) begin
            logic [31:0] header;
            logic [3:0]  frame_type;
            while ($urandom_range(7) == 0) begin
                index++;
                if (index == 60) begin
                    block++;
                    index = 1;
                end
            end
            frame_type = 4'($urandom_range(3, 1));
            frame_length[f] = (frame_type == 4'd3) ? $urandom_range(max_length) : 0;
            header = {frame_type, 8'(f), 2'($urandom_range(3)), 6'(frame_length[f]), 4'd0, 8'd0};
            header[7:0] = crc8(header);
            frame_corrupt[f] = (kind == 1) && ($urandom_range(14) == 0);
            frame_word[f][0] = header;
            for (int w = 1; w <= frame_length[f]; w++) begin
                frame_word[f][w] = {8'(f), 8'(w), 16'h5a00 + 16'(w)};
            end
            frame_block[f] = block;
            frame_index[f] = index;
            for (int w = 0; w <= frame_length[f]; w++) begin
                block_word[block][index] = frame_word[f][w];
                if (w == 0 && frame_corrupt[f]) begin
                    block_word[block][index] = header ^ 32'h0000_0100;
                end
                if (w == frame_length[f]) begin
                    frame_end_block[f] = block;
                end
                index++;
                if (index == 60) begin
                    block++;
                    index = 1;
                end
            end
        end
        blocks = block + 1;
        for (int f = count - 1; f >= 0; f--) begin
            block_word[frame_block[f]][0] = {16'd0, 2'd0, 6'(frame_index[f]), 8'd0};
        end
        for (int b = 1; b < blocks; b++) begin
            if ($urandom_range(3) == 0) begin
                block_status[b] = 2'd1;
            end
            if (kind == 2 && $urandom_range(7) == 0) begin
                block_lost[b] = 1'b1;
            end
            if (kind == 2 && $urandom_range(7) == 0) begin
                block_status[b] = 2'd2;
            end
        end
    endtask

    function automatic logic block_bad(input int b);
        return block_lost[b] || (block_status[b] == 2'd2);
    endfunction

    function automatic int resume_position(input int d);
        for (int b = d + 1; b < blocks; b++) begin
            if (!block_bad(b) && block_word[b][0][15:8] != 8'd0) begin
                return b * 64 + int'(block_word[b][0][15:8]);
            end
        end
        return MAX_BLOCKS * 64;
    endfunction

    // Expected frames and verdicts in order
    int          expect_frames [$];
    int          expect_verdicts [$];
    int          expect_aborts;
    int          expect_header_errors;

    task automatic derive_expected();
        int resume;
        expect_frames.delete();
        expect_verdicts.delete();
        expect_aborts = 0;
        expect_header_errors = 0;
        resume = resume_position(-1);
        for (int f = 0; f < frames; f++) begin
            int position;
            logic spans_bad;
            position = frame_block[f] * 64 + frame_index[f];
            for (int b = 0; b <= frame_block[f]; b++) begin
                if (block_bad(b) && b * 64 < position) begin
                    int r;
                    r = resume_position(b);
                    if (position < r && r > resume) begin
                        resume = r;
                    end
                end
            end
            if (position < resume) begin
                continue;
            end
            if (frame_corrupt[f]) begin
                expect_header_errors++;
                resume = resume_position(frame_block[f]);
                continue;
            end
            spans_bad = 1'b0;
            for (int b = frame_block[f] + 1; b <= frame_end_block[f]; b++) begin
                spans_bad = spans_bad || block_bad(b);
            end
            if (frame_word[f][0][31:28] != 4'd3) begin
                expect_verdicts.push_back(f);
            end
            if (spans_bad) begin
                expect_aborts++;
            end else begin
                expect_frames.push_back(f);
            end
        end
    endtask

    // Check verdicts and records as they come
    int          verdicts_seen;
    int          frames_seen;
    int          frames_logged;
    int          frames_dropped;
    int          aborts_seen;
    int          header_errors_seen;
    int          beat;
    int          drain_gaps = 0;
    logic        draining = 1'b0;
    int          drop_allowed;

    always @(posedge clk) begin
        if (rst_n) begin
            if (vd_valid) begin
                if (verdicts_seen >= expect_verdicts.size()) begin
                    $display("ERROR: unexpected verdict %0d", vd_seq);
                    errors++;
                end else begin
                    int f;
                    f = expect_verdicts[verdicts_seen];
                    if (vd_seq != 8'(f) || vd_attempt != frame_word[f][0][19:18]
                            || vd_ack != (frame_word[f][0][31:28] == 4'd1)) begin
                        $display("ERROR: verdict %0d/%0d/%0d, expected frame %0d", vd_ack, vd_seq, vd_attempt, f);
                        errors++;
                    end
                end
                verdicts_seen++;
            end
            aborts_seen += int'(rw_abort);
            header_errors_seen += int'(header_error);
            frames_dropped += int'(frame_dropped);

            // A record in progress must not pause while the port is free and nothing is written
            if (draining && beat != 0 && !rec_valid) begin
                drain_gaps++;
            end
            if (rec_valid && rec_ready) begin
                int f;
                // A dropped frame is skipped; the next record must match a later expected frame
                while (frames_seen < expect_frames.size() && beat == 0 && drop_allowed
                        && rec_data[31:0] !== frame_word[expect_frames[frames_seen]][0]) begin
                    frames_seen++;
                end
                if (frames_seen >= expect_frames.size()) begin
                    $display("ERROR: unexpected record beat %h", rec_data);
                    errors++;
                end else begin
                    logic [1:0] status;
                    logic [15:0] tag;
                    f = expect_frames[frames_seen];
                    status = 2'd0;
                    for (int b = frame_block[f]; b <= frame_end_block[f]; b++) begin
                        if (block_status[b] > status) begin
                            status = block_status[b];
                        end
                    end
                    tag = {1'b1, 8'(f), (beat == 0), (beat == frame_length[f]), status,
                        frame_word[f][0][19:18], 1'b0};
                    if (rec_data !== {32'd0, frame_word[f][beat]} || rec_tag !== tag) begin
                        $display("ERROR: frame %0d beat %0d is %h/%h, expected %h/%h", f, beat, rec_tag, rec_data,
                            tag, frame_word[f][beat]);
                        errors++;
                    end
                    if (beat == frame_length[f]) begin
                        beat = 0;
                        frames_seen++;
                        frames_logged++;
                    end else begin
                        beat++;
                    end
                end
            end
        end
    end

    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    task automatic feed(input int ready_rate);
        for (int b = 0; b < blocks; b++) begin
            if (block_lost[b]) begin
                continue;
            end
            for (int i = 0; i < 60; i++) begin
                rd_valid = 1'b1;
                rd_data = block_word[b][i];
                rd_index = 6'(i);
                rd_status = block_status[b];
                rd_count = 8'(b + 3);
                if (break_mode == 1 && b == 2 && i == 30) begin
                    rd_data = rd_data ^ 32'h0001_0000;
                end
                rec_ready = ($urandom_range(99) < ready_rate);
                tick();
                // Reverse words come at most one in four cycles on average
                rd_valid = 1'b0;
                repeat ($urandom_range(3)) begin
                    rec_ready = ($urandom_range(99) < ready_rate);
                    tick();
                end
            end
        end
        rd_valid = 1'b0;
        rec_ready = 1'b1;
        repeat (2) tick();
        draining = 1'b1;
        repeat (3000) tick();
        draining = 1'b0;
    endtask

    task automatic run_case(input int kind, input string name, input int ready_rate, input int allow_drop);
        rst_n = 1'b0;
        repeat (3) tick();
        verdicts_seen = 0;
        frames_seen = 0;
        frames_logged = 0;
        frames_dropped = 0;
        aborts_seen = 0;
        header_errors_seen = 0;
        beat = 0;
        drain_gaps = 0;
        drop_allowed = allow_drop;
        generate_case(kind, 300, kind == 3 ? 10 : 58);
        derive_expected();
        rst_n = 1'b1;
        tick();
        feed(ready_rate);
        $display("case %s: %0d blocks, %0d verdicts (%0d expected), %0d frames logged of %0d, %0d dropped, %0d cut (%0d), %0d header errors (%0d)",
            name, blocks, verdicts_seen, expect_verdicts.size(), frames_logged, expect_frames.size(),
            frames_dropped, aborts_seen, expect_aborts, header_errors_seen, expect_header_errors);
        if (verdicts_seen != expect_verdicts.size() || frames_logged + frames_dropped != expect_frames.size()
                || aborts_seen != expect_aborts || header_errors_seen != expect_header_errors) begin
            $display("ERROR: case %s counts differ", name);
            errors++;
        end
        if (drain_gaps != 0) begin
            $display("ERROR: case %s, records paused %0d times while draining with the port free", name, drain_gaps);
            errors++;
        end
        if (!allow_drop && frames_dropped != 0) begin
            $display("ERROR: case %s dropped frames", name);
            errors++;
        end
        if (allow_drop && frames_dropped == 0) begin
            $display("ERROR: case %s never filled the buffer", name);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end
        run_case(0, "clean", 100, 0);
        run_case(1, "bad header CRC", 70, 0);
        run_case(2, "lost and uncorrectable blocks", 70, 0);
        run_case(3, "short frames, port mostly stalled, descriptor FIFO full", 2, 1);
        run_case(0, "long frames, port mostly stalled, ring full", 2, 1);
        run_case(0, "long frames, port stalled, then drained at one word a cycle", 0, 1);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #3000000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
