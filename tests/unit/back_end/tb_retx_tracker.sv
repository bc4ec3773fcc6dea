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
            if (i == length) begin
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
        r.kind = 1;
        r.seq = seq;
        r.attempt = 0;
        r.length = 0;
        r.status = 3;
        r.inferred = 0;
        r.count = count;
        expect_records.push_back(r);
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            missing_seen <= missing_seen + int'(missing);
            inferred_seen <= inferred_seen + int'(inferred);
            stale_seen <= stale_seen + int'(stale);
            dropped_seen <= dropped_seen + int'(dropped);
            retransmissions_seen <= retransmissions_seen + int'(retransmission);
        end
        if (rst_n && rec_valid && rec_ready) begin
            if (expect_records.size() == 0) begin
                $display("ERROR cycle %0d: unexpected beat %h/%h", cycle, rec_tag, rec_data);
                errors++;
            end else begin
                record_t     r;
                logic [15:0] tag;
                logic [63:0] data;
                r = expect_records[0];
                if (r.kind == 1) begin
                    tag = {1'b0, 8'(r.seq), 1'b1, 1'b1, 2'd3, 2'd0, 1'b0};
                    data = 64'(r.count);
                end else begin
                    tag = {1'b0, 8'(r.seq), (beat == 0), (beat == r.length), 2'(r.status), 2'(r.attempt),
                        1'(r.inferred)};
                    data = copy_word(r.seq, r.attempt, r.length, beat);
                end
                if (rec_tag !== tag || rec_data !== data) begin
                    $display("ERROR cycle %0d: beat %h/%h, expected %h/%h", cycle, rec_tag, rec_data, tag, data);
                    errors++;
                end
                if (r.kind == 1 || beat == r.length) begin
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

    task automatic check_done(input string name);
        settle(60);
        if (expect_records.size() != 0) begin
            $display("ERROR: case %s, %0d records never came, next sequence %0d", name, expect_records.size(),
                expect_records[0].seq);
            errors++;
            expect_records.delete();
        end
        $display("case %s: %0d records", name, records_seen);
    endtask

    task automatic restart();
        rst_n = 1'b0;
        settle(3);
        rst_n = 1'b1;
        records_seen = 0;
        beat = 0;
        tick();
    endtask

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end
        restart();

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
