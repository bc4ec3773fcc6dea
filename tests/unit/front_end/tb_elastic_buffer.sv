// Elastic buffer testbench
`timescale 1ns / 1ps

module tb_elastic_buffer;

    logic        wr_clk = 1'b0;
    logic        rd_clk = 1'b0;
    logic        wr_rst_n = 1'b0;
    logic        rd_rst_n = 1'b0;
    logic        ew_valid = 1'b0;
    logic [32:0] ew_data = 33'd0;
    logic        ew_block_drop = 1'b0;
    logic        ew_lock_loss = 1'b0;
    logic [3:0]  ew_level;
    logic        ew_link_up;
    logic        er_valid;
    logic [32:0] er_data;
    logic        er_block_drop;
    logic        er_lock_loss;
    logic        er_link_up;

    real         write_half = 1.0065;
    real         read_half = 0.44445;
    bit          write_running = 1'b1;
    int          write_rate = 100;
    int          event_rate = 0;
    bit          bad;

    int unsigned next_id = 0;
    int unsigned last_read = 0;
    bit          any_read = 1'b0;
    bit          drop_seen = 1'b1;
    int          violations = 0;
    int          reads = 0;
    int          events_in = 0;
    int          events_out = 0;
    int          passed = 0;
    int          failed = 0;
    logic [3:0]  write_gray_last;
    logic [3:0]  read_gray_last;
    bit          read_up_last = 1'b0;
    bit          write_up_last = 1'b0;

    always begin
        #(write_half);
        if (write_running) wr_clk = !wr_clk;
    end

    always begin
        #(read_half);
        rd_clk = !rd_clk;
    end

    tap_elastic_buffer dut (
        .wr_clk       (wr_clk),
        .wr_rst_n     (wr_rst_n),
        .ew_valid     (ew_valid),
        .ew_data      (ew_data),
        .ew_block_drop(ew_block_drop),
        .ew_lock_loss (ew_lock_loss),
        .ew_level     (ew_level),
        .ew_link_up   (ew_link_up),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .er_valid     (er_valid),
        .er_data      (er_data),
        .er_block_drop(er_block_drop),
        .er_lock_loss (er_lock_loss),
        .er_link_up   (er_link_up)
    );

    function automatic logic [32:0] word_for(input int unsigned id);
        return {^id[7:0], id};
    endfunction

    function automatic logic [3:0] binary(input logic [3:0] gray);
        return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    // A synchronized pointer may only move forward, and never past the pointer it copies
    function automatic bit leaps(input logic [3:0] previous, input logic [3:0] current, input logic [3:0] source);
        return 4'(binary(current) - binary(previous)) > 4'(source - binary(previous));
    endfunction

    task automatic violation(input string what);
        violations++;
        if (violations < 6) $display("  %t %s", $time, what);
    endtask

    // Write numbered words whenever the level allows
    always @(negedge wr_clk) begin
        ew_valid = ($urandom % 100 < write_rate) && ew_level < 4'd8;
        ew_data = word_for(next_id);
        if (bad && next_id == 700) ew_data[5] = !ew_data[5];
        ew_block_drop = ($urandom % 100 < event_rate);
        ew_lock_loss = ($urandom % 100 < event_rate);
    end

    always @(posedge wr_clk) begin
        if (ew_valid && ew_link_up) next_id <= next_id + 1;
        if (ew_link_up) events_in <= events_in + int'(ew_block_drop) + int'(ew_lock_loss);
        if (!ew_link_up) drop_seen = 1'b1;
        if (ew_link_up && ew_level > 4'd8) violation($sformatf("level %0d", ew_level));
        if (ew_link_up && write_up_last && leaps(read_gray_last, dut.read_gray_seen, dut.read_pointer)) begin
            violation($sformatf("read pointer jumped %b to %b", read_gray_last, dut.read_gray_seen));
        end
        read_gray_last = dut.read_gray_seen;
        write_up_last = ew_link_up;
    end

    // Check order, contents, gaps and Gray steps on the read side
    always @(posedge rd_clk) begin
        if (!er_link_up) drop_seen = 1'b1;
        if (er_valid) begin
            reads++;
            if (er_data !== word_for(er_data[31:0])) begin
                violation($sformatf("corrupt word %h", er_data));
            end else if (any_read && er_data[31:0] <= last_read) begin
                violation($sformatf("stale word %0d after %0d", er_data[31:0], last_read));
            end else if (any_read && !drop_seen && er_data[31:0] != last_read + 1) begin
                violation($sformatf("word %0d after %0d with no reset", er_data[31:0], last_read));
            end
            last_read = er_data[31:0];
            any_read = 1'b1;
            drop_seen = 1'b0;
        end
        events_out += int'(er_block_drop) + int'(er_lock_loss);
        if (er_link_up && read_up_last && leaps(write_gray_last, dut.write_gray_seen, dut.write_pointer)) begin
            violation($sformatf("write pointer jumped %b to %b", write_gray_last, dut.write_gray_seen));
        end
        if (er_link_up && ew_link_up && 4'(dut.write_pointer - dut.read_pointer) > 4'd8) begin
            violation("more than 8 words held");
        end
        write_gray_last = dut.write_gray_seen;
        read_up_last = er_link_up;
    end

    task automatic reset_write(input int cycles);
        @(posedge wr_clk);
        wr_rst_n <= 1'b0;
        repeat (cycles) @(posedge wr_clk);
        wr_rst_n <= 1'b1;
    endtask

    task automatic reset_read(input int cycles);
        @(posedge rd_clk);
        rd_rst_n <= 1'b0;
        repeat (cycles) @(posedge rd_clk);
        rd_rst_n <= 1'b1;
    endtask

    // Let the buffer drain and check that every accepted word arrived
    task automatic drain_and_check(input string name, input bit all_arrive);
        repeat (40) @(posedge rd_clk);
        write_rate = 0;
        repeat (60) @(posedge wr_clk);
        repeat (40) @(posedge rd_clk);
        if (all_arrive && (!any_read || last_read + 1 != next_id)) begin
            violation($sformatf("last word read %0d, last written %0d", last_read, next_id - 1));
        end
        if (violations == 0 && reads > 0) begin
            passed++;
            $display("PASS %s (%0d words)", name, reads);
        end else begin
            failed++;
            $display("FAIL %s: %0d violations, %0d words", name, violations, reads);
        end
        violations = 0;
        reads = 0;
        write_rate = 100;
    endtask

    initial begin
        bad = $test$plusargs("bad");
        $display("elastic buffer%s", bad ? ", bad input" : "");
        fork
            reset_write(4);
            reset_read(6);
        join

        // Steady traffic with events
        event_rate = 5;
        repeat (3000) @(posedge wr_clk);
        event_rate = 0;
        drain_and_check("steady traffic, write 2.013 ns, read 0.889 ns", 1'b1);
        if (events_in == events_out && events_in > 0) begin
            passed++;
            $display("PASS lane events carried across (%0d)", events_in);
        end else begin
            failed++;
            $display("FAIL lane events: %0d in, %0d out", events_in, events_out);
        end

        // Read side slower than the write side
        read_half = 1.55;
        repeat (2000) @(posedge wr_clk);
        drain_and_check("read slower than write, level holds the writer back", 1'b1);
        read_half = 0.44445;

        // Write side reset alone in mid-traffic
        for (int round = 0; round < 6; round++) begin
            repeat (100 + $urandom % 200) @(posedge wr_clk);
            reset_write(1 + $urandom % 8);
        end
        repeat (200) @(posedge wr_clk);
        drain_and_check("write side reset alone, six times in mid-traffic", 1'b1);

        // Read side reset alone in mid-traffic
        for (int round = 0; round < 6; round++) begin
            repeat (100 + $urandom % 200) @(posedge rd_clk);
            reset_read(1 + $urandom % 8);
        end
        repeat (200) @(posedge wr_clk);
        drain_and_check("read side reset alone, six times in mid-traffic", 1'b1);

        // Write clock stopped and restarted without a reset
        repeat (300) @(posedge wr_clk);
        write_running = 1'b0;
        #400;
        write_running = 1'b1;
        repeat (300) @(posedge wr_clk);
        drain_and_check("write clock stopped for 400 ns and restarted", 1'b1);

        // Read side reset while the write clock is stopped
        repeat (5) @(posedge wr_clk);
        write_running = 1'b0;
        #50;
        reset_read(3);
        repeat (200) @(posedge rd_clk);
        if (er_link_up || er_valid) violation("read side left reset with the write clock stopped");
        write_running = 1'b1;
        repeat (300) @(posedge wr_clk);
        if (!er_link_up) violation("read side still in reset after the write clock returned");
        drain_and_check("read reset with the write clock stopped holds until it returns", 1'b1);

        // Overlapping resets, stops and clock changes at random
        for (int round = 0; round < 40; round++) begin
            write_half = 0.85 + ($urandom % 400) / 1000.0;
            read_half = 0.40 + ($urandom % 1500) / 1000.0;
            write_rate = 30 + $urandom % 71;
            case ($urandom % 5)
                0: reset_write(1 + $urandom % 6);
                1: reset_read(1 + $urandom % 6);
                2: fork
                       reset_write(1 + $urandom % 6);
                       begin
                           #($urandom % 8);
                           reset_read(1 + $urandom % 6);
                       end
                   join
                3: begin
                       write_running = 1'b0;
                       #($urandom % 60);
                       reset_read(1 + $urandom % 4);
                       #($urandom % 60);
                       write_running = 1'b1;
                   end
                default: begin
                       write_running = 1'b0;
                       #($urandom % 100);
                       write_running = 1'b1;
                   end
            endcase
            repeat (50 + $urandom % 150) @(posedge wr_clk);
        end
        write_half = 1.0065;
        read_half = 0.44445;
        repeat (100) @(posedge wr_clk);
        drain_and_check("forty rounds of random resets, clock stops and clock ratios", 1'b1);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
