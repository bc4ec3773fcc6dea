// Reorder buffer testbench
`timescale 1ns/1ps
module tb_reorder_buffer;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        wr_valid = 1'b0;
    logic [10:0] wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic        rl_valid = 1'b0;
    logic        rl_ready;
    logic [10:0] rl_addr = '0;
    logic [15:0] rl_tag = '0;
    logic        rl_missing = 1'b0;
    logic [8:0]  rl_mdata = '0;
    logic        rb_valid;
    logic [63:0] rb_data;
    logic [15:0] rb_tag;
    logic        cr_return;
    logic        rv_ready;
    logic        rec_valid;
    logic        rec_ready = 1'b1;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;

    int          break_mode = 0;
    int          errors = 0;
    int          cycle = 0;

    tap_reorder_buffer dut (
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

    // Reference memory, written when the bench drives a write
    logic [63:0] memory [2048];

    // Expected beats: data, tag, cycle of the edge that loaded the release address register
    logic [63:0] expect_data [$];
    logic [15:0] expect_tag [$];
    int          expect_loaded [$];
    int          worst_latency = 0;
    int          latency_limit = 5;
    int          conflict_free = 1;
    int          beats_seen = 0;

    always @(posedge clk) begin
        if (rst_n && rec_valid && rec_ready) begin
            if (expect_data.size() == 0) begin
                $display("ERROR cycle %0d: unexpected beat tag %h", cycle, rec_tag);
                errors++;
            end else begin
                logic [63:0] data;
                logic [15:0] tag;
                int          loaded;
                int          latency;
                data = expect_data.pop_front();
                tag = expect_tag.pop_front();
                loaded = expect_loaded.pop_front();
                latency = cycle - loaded;
                beats_seen++;
                if (rec_data !== data || rec_tag !== tag) begin
                    $display("ERROR cycle %0d: beat %h/%h, expected %h/%h", cycle, rec_data, rec_tag, data, tag);
                    errors++;
                end
                if (conflict_free && latency > worst_latency) begin
                    worst_latency = latency;
                end
                if (conflict_free && latency > latency_limit) begin
                    $display("ERROR cycle %0d: release latency %0d cycles, limit %0d", cycle, latency, latency_limit);
                    errors++;
                end
            end
        end
    end

    // Record the edge that loads the release address register
    always @(posedge clk) begin
        if (rst_n && rl_valid && rl_ready) begin
            expect_loaded.push_back(cycle + 1);
        end
    end

    // Step to just after the next edge, so that stimulus never races the design's flops
    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    task automatic write_word(input logic [10:0] addr, input logic [63:0] data);
        wr_valid <= 1'b1;
        wr_addr <= addr;
        wr_data <= data;
        memory[addr] = data;
    endtask

    task automatic release_word(input logic [10:0] addr, input logic [15:0] tag);
        rl_valid <= 1'b1;
        rl_addr <= addr;
        rl_tag <= tag;
        rl_missing <= 1'b0;
    endtask

    task automatic wait_taken();
        @(negedge clk);
        while (!rl_ready) begin
            @(negedge clk);
        end
        tick();
    endtask

    task automatic drain();
        rl_valid <= 1'b0;
        wr_valid <= 1'b0;
        repeat (12) tick();
    endtask

    int stalls;

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end
        repeat (4) tick();
        rst_n <= 1'b1;
        tick();

        // Fill all 2048 words
        $display("fill: writing 2048 words");
        for (int a = 0; a < 2048; a++) begin
            write_word(11'(a), {21'(a), 11'(a) ^ 11'h5a5, 32'hc0de_0000 + a});
            tick();
        end
        wr_valid <= 1'b0;
        tick();

        // Read back at full rate without writes
        $display("stream: release of 2048 words back to back, latency check");
        for (int a = 0; a < 2048; a++) begin
            release_word(11'(a), 16'(a));
            expect_data.push_back(memory[a]);
            expect_tag.push_back(16'(a));
            wait_taken();
            // Lose one beat between the banks and the gather register
            if (break_mode == 2 && a == 1000) begin
                force dut.read_valid = 1'b0;
                @(negedge clk);
                release dut.read_valid;
            end
        end
        drain();
        $display("stream: worst latency %0d cycles from release_addr to rec_data", worst_latency);
        if (worst_latency != 4) begin
            $display("ERROR: latency %0d, planned 4", worst_latency);
            errors++;
        end

        // Missing record beats carry their count in bits 8:0
        $display("missing: two missing beats between reads");
        release_word(11'd7, 16'h7007);
        expect_data.push_back(memory[7]);
        expect_tag.push_back(16'h7007);
        wait_taken();
        rl_valid <= 1'b1;
        rl_missing <= 1'b1;
        rl_mdata <= 9'd256;
        rl_tag <= 16'h0078;
        expect_data.push_back(64'd256);
        expect_tag.push_back(16'h0078);
        wait_taken();
        rl_mdata <= 9'd3;
        rl_tag <= 16'h0178;
        expect_data.push_back(64'd3);
        expect_tag.push_back(16'h0178);
        wait_taken();
        release_word(11'd8, 16'h7008);
        expect_data.push_back(memory[8]);
        expect_tag.push_back(16'h7008);
        wait_taken();
        drain();

        // Write and read on one bank and one address in the same cycle: the write goes first
        $display("conflict: write and release of one address in one cycle");
        conflict_free = 0;
        release_word(11'd100, 16'h0100);
        tick();
        rl_valid <= 1'b0;
        write_word(11'd100, 64'hdead_beef_0100_0100);
        @(negedge clk);
        if (rl_ready !== 1'b0) begin
            $display("ERROR: rl_ready high during a conflict");
            errors++;
        end
        tick();
        wr_valid <= 1'b0;
        expect_data.push_back(break_mode == 1 ? memory[101] : memory[100]);
        expect_tag.push_back(16'h0100);
        drain();

        // Write on the bank of each release while it waits in the release address register
        $display("conflict: a write on the bank of every release, one stall each");
        stalls = 0;
        for (int i = 0; i < 64; i++) begin
            logic [10:0] addr;
            addr = 11'(512 + 3 * i);
            release_word(addr, 16'h4000 + 16'(i));
            expect_data.push_back(memory[addr]);
            expect_tag.push_back(16'h4000 + 16'(i));
            wait_taken();
            rl_valid <= 1'b0;
            write_word(11'(addr + 11'd800), {32'hfeed_0000, 32'(i)});
            @(negedge clk);
            if (!rl_ready) begin
                stalls++;
            end
            tick();
            wr_valid <= 1'b0;
        end
        drain();
        $display("conflict: %0d stalls over 64 releases", stalls);
        if (stalls != 64) begin
            $display("ERROR: expected 64 stalls");
            errors++;
        end

        // A run of writes on one bank holds the read until the bank is free
        $display("conflict: four writes in a row on the bank of a waiting release");
        release_word(11'd16, 16'h0016);
        expect_data.push_back(64'h1111_2222_3333_0000 + 64'd3);
        expect_tag.push_back(16'h0016);
        tick();
        rl_valid <= 1'b0;
        for (int i = 0; i < 4; i++) begin
            write_word(11'd16, 64'h1111_2222_3333_0000 + 64'(i));
            tick();
        end
        wr_valid <= 1'b0;
        drain();

        // Streams of reads and writes one bank apart never stall
        $display("stream: reads and writes on neighbouring banks, no stall");
        conflict_free = 1;
        stalls = 0;
        for (int i = 0; i < 256; i++) begin
            release_word(11'(1024 + i), 16'h2000 + 16'(i));
            write_word(11'(1 + i), {32'h5555_0000, 32'(i)});
            expect_data.push_back(memory[1024 + i]);
            expect_tag.push_back(16'h2000 + 16'(i));
            @(negedge clk);
            if (!rl_ready) begin
                stalls++;
            end
            tick();
        end
        drain();
        if (stalls != 0) begin
            $display("ERROR: %0d stalls on neighbouring banks", stalls);
            errors++;
        end

        if (expect_data.size() != 0) begin
            $display("ERROR: %0d beats never arrived", expect_data.size());
            errors++;
        end
        $display("%0d beats checked", beats_seen);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #100000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
