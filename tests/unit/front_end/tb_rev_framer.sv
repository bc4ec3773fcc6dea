// Reverse framer testbench
`timescale 1ns / 1ps

module tb_rev_framer;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        er_link_up = 1'b1;
    logic        er_valid = 1'b0;
    logic [32:0] er_data = 33'd0;
    logic        fr_valid;
    logic [31:0] fr_data;
    logic        fr_sob;
    logic        fr_eob;
    logic [7:0]  fr_count;
    logic        fr_block_drop;

    logic [41:0] expected [$];
    int          mismatches = 0;
    int          drops = 0;
    int          passed = 0;
    int          failed = 0;
    bit          bad;

    always #0.5 clk = !clk;

    tap_rev_framer dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .er_link_up   (er_link_up),
        .er_valid     (er_valid),
        .er_data      (er_data),
        .fr_valid     (fr_valid),
        .fr_data      (fr_data),
        .fr_sob       (fr_sob),
        .fr_eob       (fr_eob),
        .fr_count     (fr_count),
        .fr_block_drop(fr_block_drop)
    );

    // Compare each output word with its sob, eob and count
    always @(posedge clk) begin
        if (fr_valid) begin
            if (expected.size() == 0 || {fr_sob, fr_eob, fr_count, fr_data} !== expected[0]) begin
                mismatches++;
                if (mismatches < 4) $display("  got %b %b %h %h", fr_sob, fr_eob, fr_count, fr_data);
            end
            if (expected.size() != 0) void'(expected.pop_front());
        end
        if (fr_block_drop) drops++;
    end

    task automatic send(input logic [32:0] word);
        @(negedge clk);
        er_valid = 1'b1;
        er_data = word;
        @(negedge clk);
        er_valid = 1'b0;
    endtask

    // Send a marker and some words, all of which come out
    task automatic block(input logic [7:0] count, input int words);
        logic [31:0] word;
        send({1'b1, 24'hD2A73C, count});
        for (int index = 0; index < words; index++) begin
            word = $urandom;
            expected.push_back({index == 0, (index == 63) ^ (bad && count == 8'hFF), count, word});
            send({1'b0, word});
        end
    endtask

    task automatic check(input string name, input int want_drops);
        repeat (4) @(negedge clk);
        if (mismatches == 0 && expected.size() == 0 && drops == want_drops) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %0d mismatches, %0d missing, %0d drops", name, mismatches, expected.size(), drops);
        end
        mismatches = 0;
        drops = 0;
        expected.delete();
    endtask

    initial begin
        bad = $test$plusargs("bad");
        $display("reverse framer%s", bad ? ", bad input" : "");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        block(8'hFE, 64);
        block(8'hFF, 64);
        check("two whole blocks framed with their counts", 0);

        send({1'b0, 32'h1234_5678});
        send({1'b0, 32'h9ABC_DEF0});
        block(8'h00, 64);
        check("words outside a block are dropped", 0);

        block(8'h01, 10);
        block(8'h02, 64);
        check("a block cut by an early marker is counted", 1);

        send({1'b1, 24'hD2A73C, 8'h03});
        send({1'b0, 32'h1});
        expected.push_back({1'b1, 1'b0, 8'h03, 32'h1});
        @(negedge clk);
        er_link_up = 1'b0;
        @(negedge clk);
        er_link_up = 1'b1;
        send({1'b0, 32'h2});
        block(8'h04, 64);
        check("a lane reset closes the block without counting a drop", 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
