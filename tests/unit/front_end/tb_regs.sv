// Register file testbench
`timescale 1ns / 1ps

module tb_regs;

    localparam int CCLK = 0;
    localparam int FCK0 = 1;
    localparam int FCK1 = 2;
    localparam int RCK = 3;
    localparam int PCLK = 4;

    logic [4:0]  clocks = 5'd0;
    logic [4:0]  resets_n = 5'd0;
    bit          fck0_running = 1'b1;

    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        fwd_record_en;
    logic        rev_record_en;
    logic [15:0] release_timeout;
    logic        deskew_aligned = 1'b0;
    logic        rp_set = 1'b0;
    logic [2:0]  locked = 3'd0;
    logic [7:0]  lane_config [0:2];

    logic [11:0] single = 12'd0;
    logic [3:0]  symbols = 4'd0;
    logic [8:0]  missing = 9'd0;
    logic [6:0]  block_drop = 7'd0;
    logic [2:0]  lock_loss = 3'd0;
    bit          traffic = 1'b0;
    longint      model [0:15];

    int          passed = 0;
    int          failed = 0;
    int          errors = 0;
    bit          bad;

    always #0.44445 clocks[CCLK] = !clocks[CCLK];
    always #1.0 if (fck0_running) clocks[FCK0] = !clocks[FCK0];
    always #1.0003 clocks[FCK1] = !clocks[FCK1];
    always #2.0 clocks[RCK] = !clocks[RCK];
    always #2.5 clocks[PCLK] = !clocks[PCLK];

    tap_regs dut (
        .pclk                   (clocks[PCLK]),
        .pclk_rst_n             (resets_n[PCLK]),
        .reg_req                (reg_req),
        .reg_we                 (reg_we),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata),
        .cclk                   (clocks[CCLK]),
        .cclk_rst_n             (resets_n[CCLK]),
        .fwd_record_en          (fwd_record_en),
        .rev_record_en          (rev_record_en),
        .release_timeout        (release_timeout),
        .deskew_aligned         (deskew_aligned),
        .rp_set                 (rp_set),
        .fwd_block_done         (single[0]),
        .fwd_block_corrected    (single[1]),
        .fwd_block_uncorrectable(single[2]),
        .fwd_symbols_corrected  (symbols),
        .rev_block_done         (single[3]),
        .rev_block_corrected    (single[4]),
        .rev_block_uncorrectable(single[5]),
        .header_error           (single[6]),
        .stale                  (single[7]),
        .dropped                (single[8]),
        .missing                (missing),
        .inferred               (single[9]),
        .retransmission         (single[10]),
        .block_drop             (block_drop),
        .rev_frame_dropped      (single[11]),
        .lock_loss              (lock_loss),
        .fck0                   (clocks[FCK0]),
        .fck0_rst_n             (resets_n[FCK0]),
        .fwd0_lock_markers      (lane_config[0][3:0]),
        .fwd0_loss_markers      (lane_config[0][7:4]),
        .fwd0_locked            (locked[0]),
        .fck1                   (clocks[FCK1]),
        .fck1_rst_n             (resets_n[FCK1]),
        .fwd1_lock_markers      (lane_config[1][3:0]),
        .fwd1_loss_markers      (lane_config[1][7:4]),
        .fwd1_locked            (locked[1]),
        .rck                    (clocks[RCK]),
        .rck_rst_n              (resets_n[RCK]),
        .rev_lock_markers       (lane_config[2][3:0]),
        .rev_loss_markers       (lane_config[2][7:4]),
        .rev_locked             (locked[2])
    );

    // Clear and count in the same cycle on a counter of its own
    logic        lone_clear = 1'b0;
    logic        lone_increment = 1'b0;
    logic [31:0] lone_value;

    tap_counter #(
        .INCREMENT_WIDTH(1)
    ) u_lone_counter (
        .clk      (clocks[CCLK]),
        .rst_n    (resets_n[CCLK]),
        .clear    (lone_clear),
        .increment(lone_increment),
        .value    (lone_value)
    );

    function automatic longint saturate(input longint value);
        return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
    endfunction

    // Drive counter pulses and keep the model in step
    always @(negedge clocks[CCLK]) begin
        if (traffic) begin
            single = 12'($urandom) & 12'($urandom);
            symbols = 4'($urandom % 9);
            missing = ($urandom % 4 == 0) ? 9'(1 + $urandom % 256) : 9'd0;
            block_drop = 7'($urandom) & 7'($urandom) & 7'($urandom);
            lock_loss = 3'($urandom) & 3'($urandom) & 3'($urandom);
        end else begin
            single = 12'd0;
            symbols = 4'd0;
            missing = 9'd0;
            block_drop = 7'd0;
            lock_loss = 3'd0;
        end
    end

    always @(posedge clocks[CCLK]) begin
        if (!resets_n[CCLK]) begin
            for (int index = 0; index < 16; index++) model[index] = 0;
        end else begin
            model[0] = saturate(model[0] + single[0]);
            model[1] = saturate(model[1] + single[1]);
            model[2] = saturate(model[2] + single[2]);
            model[3] = saturate(model[3] + symbols);
            model[4] = saturate(model[4] + single[3]);
            model[5] = saturate(model[5] + single[4]);
            model[6] = saturate(model[6] + single[5]);
            model[7] = saturate(model[7] + single[6]);
            model[8] = saturate(model[8] + single[7]);
            model[9] = saturate(model[9] + single[8]);
            model[10] = saturate(model[10] + missing);
            model[11] = saturate(model[11] + single[9]);
            model[12] = saturate(model[12] + single[10]);
            model[13] = saturate(model[13] + $countones(block_drop));
            model[14] = saturate(model[14] + single[11]);
            model[15] = saturate(model[15] + $countones(lock_loss));
        end
    end

    // Never answer while pclk is in reset
    always @(posedge clocks[PCLK]) begin
        if (!resets_n[PCLK] && reg_ack) begin
            errors++;
            $display("  %t reg_ack during pclk reset", $time);
        end
    end

    task automatic error(input string what);
        errors++;
        if (errors < 8) $display("  %t %s", $time, what);
    endtask

    // Access the port and time the answer
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
        int waited;
        @(negedge clocks[PCLK]);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        do begin
            @(posedge clocks[PCLK]);
            #0.1;
            waited++;
        end while (!reg_ack && waited < 200);
        if (!reg_ack) error($sformatf("no reg_ack for address %h", address));
        result = reg_rdata;
        reg_req = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] want, input string what);
        logic [31:0] result;
        access(1'b0, address, 32'd0, result);
        if (result !== want) error($sformatf("%s: read %h at %h, expected %h", what, result, address, want));
    endtask

    task automatic expect_counters(input string what);
        logic [31:0] result;
        for (int index = 0; index < 16; index++) begin
            access(1'b0, 8'(32 + 4 * index), 32'd0, result);
            if (longint'(result) != model[index]) error($sformatf("%s: counter %0d read %h, model %h", what, index, result, model[index]));
        end
    endtask

    // Change a reset between edges, as a reset synchronizer's output does
    task automatic reset_domain(input int domain, input int cycles);
        @(negedge clocks[domain]);
        resets_n[domain] = 1'b0;
        repeat (cycles) @(negedge clocks[domain]);
        resets_n[domain] = 1'b1;
        @(posedge clocks[domain]);
    endtask

    task automatic check(input string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    task automatic expect_settings(input logic [1:0] ctrl, input logic [15:0] timeout, input logic [7:0] lane, input string what);
        if ({rev_record_en, fwd_record_en} !== ctrl || release_timeout !== timeout) begin
            error($sformatf("%s: core settings %b %h", what, {rev_record_en, fwd_record_en}, release_timeout));
        end
        for (int index = 0; index < 3; index++) begin
            if (lane_config[index] !== lane) error($sformatf("%s: lane %0d settings %h", what, index, lane_config[index]));
        end
    endtask

    initial begin
        logic [31:0] result;
        longint      lower_bound;
        bad = $test$plusargs("bad");
        $display("register file%s", bad ? ", bad input" : "");
        for (int index = 0; index < 16; index++) model[index] = 0;
        fork
            reset_domain(CCLK, 6);
            reset_domain(FCK0, 4);
            reset_domain(FCK1, 4);
            reset_domain(RCK, 4);
            reset_domain(PCLK, 3);
        join

        // Read every register at its reset value, starting in the first cycle after reset
        expect_read(8'h00, 32'h7A90_0001, "ID");
        expect_read(8'h04, 32'h3, "CTRL");
        expect_read(8'h08, 32'd32, "TIMEOUT");
        expect_read(8'h0C, 32'h42, "LANE_CFG");
        expect_read(8'h14, 32'd0, "SCRATCH");
        expect_read(8'h18, 32'd0, "CLEAR");
        expect_read(8'h1C, 32'd0, "unmapped");
        expect_read(8'hFC, 32'd0, "unmapped");
        repeat (10) @(posedge clocks[PCLK]);
        expect_read(8'h10, 32'd0, "STATUS");
        expect_settings(2'b11, 16'd32, 8'h42, "after reset");
        if ((^{reg_ack, reg_rdata, fwd_record_en, rev_record_en, release_timeout, lane_config[0], lane_config[1], lane_config[2]}) === 1'bx) begin
            error("an output is unknown after reset");
        end
        check("reset values, first access in the cycle after reset, no unknown output");

        // Write every writable register and see the settings arrive
        write_register(8'h04, 32'h1);
        write_register(8'h08, 32'h1234);
        write_register(8'h0C, 32'h53);
        write_register(8'h14, 32'hCAFE_F00D);
        write_register(8'h00, 32'h0);
        write_register(8'h10, 32'hFFFF);
        expect_read(8'h04, 32'h1, "CTRL");
        expect_read(8'h08, 32'h1234, "TIMEOUT");
        expect_read(8'h0C, 32'h53, "LANE_CFG");
        expect_read(8'h14, 32'hCAFE_F00D, "SCRATCH");
        expect_read(8'h00, 32'h7A90_0001, "ID after write");
        repeat (20) @(posedge clocks[PCLK]);
        expect_settings(2'b01, 16'h1234, 8'h53, "after writes");
        check("writes reach pclk, cclk and every lane; read-only registers ignore writes");

        // Bring status bits over
        locked = 3'b101;
        deskew_aligned = 1'b1;
        repeat (4) @(posedge clocks[PCLK]);
        expect_read(8'h10, 32'h0000_000D, "STATUS");
        locked = 3'b010;
        deskew_aligned = 1'b0;
        rp_set = 1'b1;
        repeat (4) @(posedge clocks[PCLK]);
        expect_read(8'h10, 32'h0000_0012, "STATUS");
        check("status bits through synchronizers");

        // Count, then read every counter at rest and once under traffic
        traffic = 1'b1;
        repeat (3000) @(posedge clocks[CCLK]);
        traffic = 1'b0;
        repeat (10) @(posedge clocks[CCLK]);
        if (bad) model[7]++;
        expect_counters("at rest");
        traffic = 1'b1;
        lower_bound = model[10];
        access(1'b0, 8'h48, 32'd0, result);
        if (longint'(result) < lower_bound || longint'(result) > model[10]) error($sformatf("MISSING %h outside %h..%h", result, lower_bound, model[10]));
        traffic = 1'b0;
        check("every counter against the model, and a read under traffic within its bounds");

        // Clear half the counters and read them at once
        traffic = 1'b1;
        repeat (200) @(posedge clocks[CCLK]);
        traffic = 1'b0;
        repeat (10) @(posedge clocks[CCLK]);
        write_register(8'h18, 32'h0000_A5A5);
        for (int index = 0; index < 16; index++) begin
            if (16'hA5A5 & (16'd1 << index)) model[index] = 0;
        end
        expect_counters("after clear");
        check("clear takes effect before a read that follows it");

        // Saturate
        @(negedge clocks[CCLK]);
        force dut.u_counters.u_missing_counter.value = 32'hFFFF_FF80;
        force dut.u_counters.g_single[0].u_counter.value = 32'hFFFF_FFFF;
        @(negedge clocks[CCLK]);
        release dut.u_counters.u_missing_counter.value;
        release dut.u_counters.g_single[0].u_counter.value;
        model[10] = 64'hFFFF_FF80;
        model[0] = 64'hFFFF_FFFF;
        traffic = 1'b1;
        repeat (500) @(posedge clocks[CCLK]);
        traffic = 1'b0;
        repeat (10) @(posedge clocks[CCLK]);
        expect_read(8'h48, 32'hFFFF_FFFF, "MISSING saturated");
        expect_read(8'h20, 32'hFFFF_FFFF, "FWD_BLOCKS saturated");
        check("counters saturate at all ones");

        @(negedge clocks[CCLK]);
        lone_increment = 1'b1;
        @(negedge clocks[CCLK]);
        lone_clear = 1'b1;
        @(negedge clocks[CCLK]);
        lone_clear = 1'b0;
        lone_increment = 1'b0;
        @(negedge clocks[CCLK]);
        if (lone_value !== 32'd1) error($sformatf("clear with event left %0d", lone_value));
        check("an event in the clearing cycle is counted after the clear");

        // Reset pclk alone in mid-traffic, during a counter read
        write_register(8'h04, 32'h0);
        write_register(8'h0C, 32'h53);
        traffic = 1'b1;
        fork
            access(1'b0, 8'h20, 32'd0, result);
            begin
                repeat (2) @(posedge clocks[PCLK]);
                reg_req = 1'b0;
                reset_domain(PCLK, 4);
            end
        join_any
        disable fork;
        errors = 0;
        expect_read(8'h00, 32'h7A90_0001, "ID in the first cycle after pclk reset");
        expect_read(8'h04, 32'h3, "CTRL after pclk reset");
        expect_read(8'h0C, 32'h42, "LANE_CFG after pclk reset");
        repeat (20) @(posedge clocks[PCLK]);
        expect_settings(2'b11, 16'd32, 8'h42, "defaults sent again after pclk reset");
        traffic = 1'b0;
        repeat (10) @(posedge clocks[CCLK]);
        expect_counters("after pclk reset");
        check("pclk reset alone in mid-traffic and mid-read");

        // Hold a request through a pclk reset and expect it answered in the first cycle after
        @(negedge clocks[PCLK]);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 8'h00;
        @(negedge clocks[PCLK]);
        resets_n[PCLK] = 1'b0;
        repeat (3) @(negedge clocks[PCLK]);
        resets_n[PCLK] = 1'b1;
        @(posedge clocks[PCLK]);
        #0.1;
        if (reg_ack !== 1'b1 || reg_rdata !== 32'h7A90_0001) error("request held through reset not answered in the first cycle");
        reg_req = 1'b0;
        repeat (20) @(posedge clocks[PCLK]);
        check("a request held through a pclk reset is answered in the first cycle after it");

        // Reset cclk alone after an even and after an odd number of writes
        for (int writes = 2; writes <= 3; writes++) begin
            for (int index = 0; index < writes; index++) write_register(8'h04, 32'(index % 2 == 0 ? 2 : 1));
            repeat (20) @(posedge clocks[PCLK]);
            traffic = 1'b1;
            fork
                reset_domain(CCLK, 60);
                begin
                    repeat (5) @(posedge clocks[PCLK]);
                    if ({rev_record_en, fwd_record_en} !== 2'b11) error("core settings not at reset value during cclk reset");
                    expect_read(8'h10, 32'h0000_0032, "STATUS during cclk reset");
                    expect_read(8'h20, 32'd0, "counter during cclk reset");
                end
            join
            lower_bound = model[1];
            access(1'b0, 8'h24, 32'd0, result);
            // pclk sees the core leave reset two or three cycles late, and a read answered before then returns 0
            if (result != 0 && (longint'(result) < lower_bound || longint'(result) > model[1])) begin
                error($sformatf("counter in the first cycle after cclk reset: %h outside %h..%h", result, lower_bound, model[1]));
            end
            traffic = 1'b0;
            repeat (20) @(posedge clocks[PCLK]);
            if ({rev_record_en, fwd_record_en} !== (writes % 2 == 0 ? 2'b01 : 2'b10)) begin
                error($sformatf("core settings %b not sent again after cclk reset", {rev_record_en, fwd_record_en}));
            end
            expect_counters("after cclk reset");
            check($sformatf("cclk reset alone in mid-traffic after %0d writes", writes));
        end

        // Reset each lane alone
        write_register(8'h0C, 32'h75);
        repeat (20) @(posedge clocks[PCLK]);
        for (int lane = 0; lane < 3; lane++) begin
            fork
                reset_domain(FCK0 + lane, 30);
                begin
                    repeat (3) @(posedge clocks[PCLK]);
                    if (lane_config[lane] !== 8'h42) error("lane settings not at reset value during lane reset");
                    expect_read(8'h10, 32'(32'h12 | (32'h40 << lane)), "STATUS during lane reset");
                end
            join
            expect_read(8'h0C, 32'h75, "LANE_CFG in the first cycle after lane reset");
            repeat (20) @(posedge clocks[PCLK]);
            if (lane_config[lane] !== 8'h75) error($sformatf("lane %0d settings %h not sent again", lane, lane_config[lane]));
            check($sformatf("lane %0d reset alone", lane));
        end

        // Unplug lane 0 and reset pclk alone, then write while the handshake cannot finish
        repeat (3) @(posedge clocks[FCK0]);
        fck0_running = 1'b0;
        reset_domain(PCLK, 3);
        write_register(8'h0C, 32'h31);
        write_register(8'h0C, 32'h64);
        expect_read(8'h0C, 32'h64, "LANE_CFG with lane 0 stopped");
        repeat (40) @(posedge clocks[PCLK]);
        if (lane_config[1] !== 8'h64 || lane_config[2] !== 8'h64) error("running lanes not configured");
        fck0_running = 1'b1;
        repeat (40) @(posedge clocks[PCLK]);
        if (lane_config[0] !== 8'h64) error($sformatf("lane 0 settings %h after its clock returned", lane_config[0]));
        check("unplugged lane, pclk reset alone, lane configured once its clock returns");

        // Write faster than the handshake
        for (int index = 1; index <= 10; index++) write_register(8'h08, 32'(index * 3));
        repeat (20) @(posedge clocks[PCLK]);
        if (release_timeout !== 16'd30) error($sformatf("timeout %0d after a burst of writes", release_timeout));
        check("a write during a transfer is sent after it, the last value arrives");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
