// Lane receiver testbench
`timescale 1ns / 1ps

module tb_lane_rx;

    parameter int BLOCK_WORDS = 33;

    localparam logic [23:0] MARKER_PATTERN = 24'hD2A73C;
    localparam int LEAD_WORDS = 5;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [31:0] lane_data = 32'd0;
    logic [3:0]  lock_markers = 4'd2;
    logic [3:0]  loss_markers = 4'd4;
    logic        link_up;
    logic [3:0]  level;
    logic        ew_valid;
    logic [32:0] ew_data;
    logic        ew_block_drop;
    logic        ew_lock_loss;
    logic        locked;

    logic [31:0] line [0:8191];
    int          line_words;
    logic [32:0] expected [$];
    int          passed = 0;
    int          failed = 0;
    int          mismatches;
    int          drops;
    int          losses;
    bit          bad;
    int          drop_count = -1;
    int          busy_count = -1;
    int          full_count = -1;
    int          down_count = -1;
    bit          checking = 1'b0;

    always #1.0 clk = !clk;

    tap_lane_rx #(
        .BLOCK_WORDS(BLOCK_WORDS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .lane_data    (lane_data),
        .lock_markers (lock_markers),
        .loss_markers (loss_markers),
        .ew_link_up   (link_up),
        .ew_level     (level),
        .ew_valid     (ew_valid),
        .ew_data      (ew_data),
        .ew_block_drop(ew_block_drop),
        .ew_lock_loss (ew_lock_loss),
        .locked       (locked)
    );

    // Fill the buffer or drop the link at chosen blocks
    assign level = (dut.at_marker && (dut.marker_count == 8'(drop_count) || dut.marker_count == 8'(busy_count))) ? 4'd6
                 : (dut.block_count == 8'(full_count) && dut.position >= 7'd10) ? 4'd8 : 4'd0;
    assign link_up = !(dut.at_marker && dut.marker_count == 8'(down_count));

    // Compare every written word with the expected queue
    always @(posedge clk) begin
        if (checking && ew_valid) begin
            if (expected.size() == 0) begin
                mismatches++;
                if (mismatches < 4) $display("  unexpected write %h", ew_data);
            end else begin
                if (ew_data !== expected[0]) begin
                    mismatches++;
                    if (mismatches < 4) $display("  got %h, expected %h", ew_data, expected[0]);
                end
                void'(expected.pop_front());
            end
        end
        if (checking && ew_block_drop) drops++;
        if (checking && ew_lock_loss) losses++;
        // Stop at the marker slot after the last expected block, where the line runs out
        if (checking && expected.size() == 0 && dut.at_marker && dut.state != 0) begin
            checking = 1'b0;
        end
    end

    // Build a line of blocks, marker first, between a few leading and trailing words
    task automatic build(input int blocks);
        line_words = 0;
        for (int index = 0; index < LEAD_WORDS; index++) begin
            line[line_words] = $urandom;
            line_words++;
        end
        for (int block = 0; block < blocks; block++) begin
            line[line_words] = {MARKER_PATTERN, 8'(block + 7)};
            line_words++;
            for (int index = 1; index < BLOCK_WORDS; index++) begin
                line[line_words] = $urandom;
                line_words++;
            end
        end
        for (int index = 0; index < 3; index++) begin
            line[line_words] = $urandom;
            line_words++;
        end
    endtask

    function automatic int block_start(input int block);
        return LEAD_WORDS + block * BLOCK_WORDS;
    endfunction

    // Spoil a block's marker on the line
    task automatic spoil(input int block);
        line[block_start(block)] = line[block_start(block)] ^ 32'h0010_0000;
    endtask

    // Expect a block, whole or its first words
    task automatic expect_block(input int block, input int words);
        expected.push_back({1'b1, MARKER_PATTERN, 8'(block + 7)});
        for (int index = 1; index < words; index++) begin
            expected.push_back({1'b0, line[block_start(block) + index]});
        end
    endtask

    // Reset, then send the line at a bit offset
    task automatic send(input int offset);
        logic [63:0] pair;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        for (int index = 0; index + 1 < line_words; index++) begin
            @(negedge clk);
            pair = {line[index + 1], line[index]};
            lane_data = 32'(pair >> offset);
        end
        repeat (4) @(negedge clk);
        checking = 1'b0;
    endtask

    task automatic check(input string name, input int want_drops, input int want_losses);
        if (mismatches == 0 && expected.size() == 0 && drops == want_drops && losses == want_losses) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s: %0d mismatches, %0d words missing, %0d drops, %0d losses", name, mismatches,
                     expected.size(), drops, losses);
        end
        expected.delete();
        mismatches = 0;
        drops = 0;
        losses = 0;
    endtask

    initial begin
        bad = $test$plusargs("bad");
        $display("lane receiver, %0d words a block%s", BLOCK_WORDS, bad ? ", bad input" : "");

        // Lock at every bit offset
        for (int offset = 0; offset < 32; offset++) begin
            build(6);
            for (int block = 1; block < 6; block++) begin
                expect_block(block, BLOCK_WORDS);
            end
            if (bad && offset == 13) begin
                line[block_start(2) + 4] = line[block_start(2) + 4] ^ 32'h8;
            end
            send(offset);
            check($sformatf("lock at offset %0d", offset), 0, 0);
        end

        // Ride out three missed markers, lose lock at the fourth, then lock again
        build(16);
        for (int block = 3; block <= 5; block++) spoil(block);
        for (int block = 7; block <= 10; block++) spoil(block);
        for (int block = 1; block <= 9; block++) expect_block(block, BLOCK_WORDS);
        for (int block = 12; block <= 15; block++) expect_block(block, BLOCK_WORDS);
        send(17);
        check("three missed markers held, fourth loses lock, lock regained", 0, 1);

        // Fall back to the hunt when the second marker is missing, with three markers to lock
        lock_markers = 4'd3;
        build(8);
        spoil(1);
        for (int block = 4; block <= 7; block++) expect_block(block, BLOCK_WORDS);
        send(29);
        check("failed verify returns to hunt, lock after three markers", 0, 0);
        lock_markers = 4'd2;

        // Lose lock at the first miss when one miss is allowed
        loss_markers = 4'd1;
        build(8);
        spoil(3);
        for (int block = 1; block <= 2; block++) expect_block(block, BLOCK_WORDS);
        for (int block = 5; block <= 7; block++) expect_block(block, BLOCK_WORDS);
        send(3);
        check("one missed marker loses lock", 0, 1);
        loss_markers = 4'd4;

        // Drop an odd block on a busy buffer, keep an even one, the rest of a block on a full one, nothing with the link down
        build(10);
        busy_count = 3 + 7;
        drop_count = 4 + 7;
        full_count = 5 + 7;
        down_count = 7 + 7;
        for (int block = 1; block <= 9; block++) begin
            if (block == 5) begin
                expect_block(block, 10);
            end else if (block != 4 && block != 7) begin
                expect_block(block, BLOCK_WORDS);
            end
        end
        send(9);
        check("block drops on a busy buffer, a full buffer and a down link", 2, 0);
        busy_count = -1;
        drop_count = -1;
        full_count = -1;
        down_count = -1;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
