// Forward lanes and deskew testbench
`timescale 1ns / 1ps

module tb_deskew;

    localparam logic [23:0] MARKER_PATTERN = 24'hD2A73C;
    localparam int BLOCKS = 14;
    localparam int FIRST_COUNT = 250;

    logic        cclk = 1'b0;
    logic        cclk_rst_n = 1'b0;
    logic [1:0]  fck = 2'b00;
    logic [1:0]  fck_rst_n = 2'b00;
    logic [31:0] lane_data [0:1];
    logic [63:0] block_word [0:BLOCKS-1][0:31];
    logic [31:0] line [0:1][0:1023];
    int          line_words [0:1];
    int          line_offset [0:1];
    int          position [0:1];
    bit          sending = 1'b0;
    bit          bad;

    logic [1:0]  ew_valid;
    logic [32:0] ew_data [0:1];
    logic [1:0]  ew_block_drop;
    logic [1:0]  ew_lock_loss;
    logic [1:0]  locked;
    logic [3:0]  ew_level [0:1];
    logic [1:0]  ew_link_up;
    logic [1:0]  er_valid;
    logic [32:0] er_data [0:1];
    logic [1:0]  er_block_drop;
    logic [1:0]  er_lock_loss;
    logic [1:0]  er_link_up;
    logic        dk_valid;
    logic [63:0] dk_data;
    logic        dk_sob;
    logic        dk_eob;
    logic [7:0]  dk_count;
    logic        dk_aligned;
    logic        dk_block_drop;

    int          good_blocks;
    int          bad_blocks;
    int          cut_blocks;
    int          words_in_block;
    logic [7:0]  block_count;
    bit          block_ok;
    bit          aligned_at_end;
    int          passed = 0;
    int          failed = 0;
    bit          flip;
    int          lock_losses [0:1];

    always #0.44445 cclk = !cclk;
    always #1.0 fck[0] = !fck[0];
    initial begin
        #0.37;
        forever #1.0004 fck[1] = !fck[1];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        tap_lane_rx #(
            .BLOCK_WORDS(33)
        ) u_rx (
            .clk          (fck[lane]),
            .rst_n        (fck_rst_n[lane]),
            .lane_data    (lane_data[lane]),
            .lock_markers (4'd2),
            .loss_markers (4'd4),
            .ew_link_up   (ew_link_up[lane]),
            .ew_level     (ew_level[lane]),
            .ew_valid     (ew_valid[lane]),
            .ew_data      (ew_data[lane]),
            .ew_block_drop(ew_block_drop[lane]),
            .ew_lock_loss (ew_lock_loss[lane]),
            .locked       (locked[lane])
        );

        tap_elastic_buffer u_eb (
            .wr_clk       (fck[lane]),
            .wr_rst_n     (fck_rst_n[lane]),
            .ew_valid     (ew_valid[lane]),
            .ew_data      (ew_data[lane]),
            .ew_block_drop(ew_block_drop[lane]),
            .ew_lock_loss (ew_lock_loss[lane]),
            .ew_level     (ew_level[lane]),
            .ew_link_up   (ew_link_up[lane]),
            .rd_clk       (cclk),
            .rd_rst_n     (cclk_rst_n),
            .er_valid     (er_valid[lane]),
            .er_data      (er_data[lane]),
            .er_block_drop(er_block_drop[lane]),
            .er_lock_loss (er_lock_loss[lane]),
            .er_link_up   (er_link_up[lane])
        );

        // Send the lane's line at its bit offset
        always @(negedge fck[lane]) begin
            logic [63:0] pair;
            if (sending && position[lane] + 1 < line_words[lane]) begin
                pair = {line[lane][position[lane] + 1], line[lane][position[lane]]};
                lane_data[lane] <= 32'(pair >> line_offset[lane]);
                position[lane] <= position[lane] + 1;
            end else begin
                lane_data[lane] <= $urandom;
            end
        end
    end

    tap_deskew dut (
        .clk          (cclk),
        .rst_n        (cclk_rst_n),
        .er0_link_up  (er_link_up[0]),
        .er0_valid    (er_valid[0]),
        .er0_data     (er_data[0]),
        .er1_link_up  (er_link_up[1]),
        .er1_valid    (er_valid[1]),
        .er1_data     (er_data[1]),
        .dk_valid     (dk_valid),
        .dk_data      (dk_data),
        .dk_sob       (dk_sob),
        .dk_eob       (dk_eob),
        .dk_count     (dk_count),
        .dk_aligned   (dk_aligned),
        .dk_block_drop(dk_block_drop)
    );

    // Check every emitted block against the block sent with its count
    always @(posedge cclk) begin
        if (dk_valid) begin
            if (dk_sob) begin
                if (words_in_block != 0) cut_blocks++;
                words_in_block = 0;
                block_count = dk_count;
                block_ok = 1'b1;
            end
            if (8'(block_count - 8'(FIRST_COUNT)) < BLOCKS && words_in_block < 32
                && dk_data !== block_word[8'(block_count - 8'(FIRST_COUNT))][words_in_block]) begin
                block_ok = 1'b0;
            end
            words_in_block++;
            // Blocks past the last one sent carry the receivers' substitute markers after the line ends
            if (dk_eob) begin
                if (8'(block_count - 8'(FIRST_COUNT)) >= BLOCKS) begin
                end else if (words_in_block == 32 && block_ok) begin
                    good_blocks++;
                end else begin
                    bad_blocks++;
                end
                if (8'(block_count - 8'(FIRST_COUNT)) == BLOCKS - 1) aligned_at_end = dk_aligned;
                words_in_block = 0;
            end
        end
    end

    // Count lock losses as the core sees them
    always @(posedge cclk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (cclk_rst_n && er_lock_loss[lane]) lock_losses[lane]++;
        end
    end

    // Build both lanes' lines, one lane delayed by the skew in words
    task automatic build(input int skew, input int late_lane);
        for (int lane = 0; lane < 2; lane++) begin
            line_words[lane] = 0;
            for (int index = 0; index < 3 + (lane == late_lane ? skew : 0); index++) begin
                line[lane][line_words[lane]] = $urandom;
                line_words[lane]++;
            end
        end
        for (int block = 0; block < BLOCKS; block++) begin
            for (int index = 0; index < 32; index++) block_word[block][index] = {$urandom, $urandom};
            for (int lane = 0; lane < 2; lane++) begin
                line[lane][line_words[lane]] = {MARKER_PATTERN, 8'(block + FIRST_COUNT)};
                line_words[lane]++;
                for (int index = 0; index < 32; index++) begin
                    line[lane][line_words[lane]] = lane == 0 ? block_word[block][index][31:0] : block_word[block][index][63:32];
                    line_words[lane]++;
                end
            end
        end
        for (int lane = 0; lane < 2; lane++) begin
            for (int index = 0; index < 3; index++) begin
                line[lane][line_words[lane]] = $urandom;
                line_words[lane]++;
            end
        end
        if (bad && skew == 16 && late_lane == 0) begin
            line[1][3 + 5 * 33 + 4] = line[1][3 + 5 * 33 + 4] ^ 32'h1;
        end
    endtask

    task automatic reset_lane(input int lane, input int cycles);
        @(posedge fck[lane]);
        fck_rst_n[lane] <= 1'b0;
        repeat (cycles) @(posedge fck[lane]);
        fck_rst_n[lane] <= 1'b1;
    endtask

    task automatic reset_all();
        sending = 1'b0;
        fork
            begin
                @(posedge cclk);
                cclk_rst_n <= 1'b0;
                repeat (8) @(posedge cclk);
                cclk_rst_n <= 1'b1;
            end
            reset_lane(0, 4);
            reset_lane(1, 4);
        join
        repeat (20) @(posedge cclk);
        good_blocks = 0;
        bad_blocks = 0;
        cut_blocks = 0;
        aligned_at_end = 1'b0;
        words_in_block = 0;
        position[0] = 0;
        position[1] = 0;
    endtask

    task automatic check(input string name, input int want_good, input int allow_cut);
        if (good_blocks >= want_good && bad_blocks == 0 && cut_blocks <= allow_cut && aligned_at_end) begin
            passed++;
            $display("PASS %s (%0d blocks)", name, good_blocks);
        end else begin
            failed++;
            $display("FAIL %s: %0d good, %0d wrong, %0d cut, aligned %b", name, good_blocks, bad_blocks, cut_blocks, aligned_at_end);
        end
    endtask

    task automatic run(input int skew, input int late_lane, input int offset0, input int offset1);
        build(skew, late_lane);
        line_offset[0] = offset0;
        line_offset[1] = offset1;
        reset_all();
        sending = 1'b1;
        repeat (BLOCKS * 33 + skew + 20) @(posedge fck[0]);
        sending = 1'b0;
        repeat (60) @(posedge cclk);
        check($sformatf("skew %0d words, lane %0d later, bit offsets %0d and %0d", skew, late_lane, offset0, offset1),
              BLOCKS - 3, 0);
    endtask

    initial begin
        bad = $test$plusargs("bad");
        flip = $test$plusargs("flip");
        $display("forward lanes and deskew%s%s", bad ? ", bad input" : "", flip ? ", interface outcomes turned around" : "");
        run(0, 1, 1, 30);
        run(0, 0, 31, 0);
        for (int late_lane = 0; late_lane < 2; late_lane++) begin
            run(16, late_lane, 1, 30);
            run(16, late_lane, 30, 1);
            run(16, late_lane, 0, 31);
            run(16, late_lane, 31, 0);
        end

        // Reset lane 1 alone in mid-traffic
        build(9, 1);
        line_offset[0] = 7;
        line_offset[1] = 22;
        reset_all();
        sending = 1'b1;
        repeat (5 * 33) @(posedge fck[1]);
        reset_lane(1, 3);
        repeat (9 * 33 + 20) @(posedge fck[0]);
        sending = 1'b0;
        repeat (60) @(posedge cclk);
        check("lane 1 reset alone in mid-traffic, deskew flushes and realigns", BLOCKS - 9, 1);

        // Lose lock once on each lane, lock again, then reset lane 1 alone while it is locked
        begin
            int  waited;
            int  want;
            int  reset_losses [0:1];
            bit  relocked;
            bit  locked_before;
            bit  counted;
            build(0, 1);
            line_offset[0] = 11;
            line_offset[1] = 4;
            reset_all();
            lock_losses[0] = 0;
            lock_losses[1] = 0;
            sending = 1'b1;
            repeat (line_words[0] + 6 * 33) @(posedge fck[0]);
            repeat (60) @(posedge cclk);
            $display("  %0d and %0d lock losses counted after the lines ended", lock_losses[0], lock_losses[1]);
            counted = lock_losses[0] == 1 && lock_losses[1] == 1 && locked === 2'b00;

            build(0, 1);
            sending = 1'b0;
            @(posedge fck[0]);
            position[0] = 0;
            position[1] = 0;
            sending = 1'b1;
            waited = 0;
            while (locked !== 2'b11 && waited < 400) begin
                @(posedge fck[0]);
                waited++;
            end
            repeat (33) @(posedge fck[0]);
            locked_before = locked[1];
            lock_losses[0] = 0;
            lock_losses[1] = 0;
            reset_lane(1, 3);
            waited = 0;
            while (!locked[1] && waited < 400) begin
                @(posedge fck[1]);
                waited++;
            end
            relocked = locked[1];
            repeat (33) @(posedge fck[0]);
            repeat (10) @(posedge cclk);
            reset_losses[0] = lock_losses[0];
            reset_losses[1] = lock_losses[1];
            sending = 1'b0;
            want = flip ? 1 : 0;
            $display("  lane 1 reset while locked, locked again after %0d words: %0d and %0d lock losses counted",
                     waited, reset_losses[0], reset_losses[1]);
            if (counted && locked_before && relocked && reset_losses[0] == 0 && reset_losses[1] == want) begin
                passed++;
                $display("PASS interface: LOCK_LOSSES does not count a lane reset");
            end else begin
                failed++;
                $display("FAIL interface: LOCK_LOSSES does not count a lane reset (real losses counted %b, locked before %b, after %b)",
                         counted, locked_before, relocked);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
