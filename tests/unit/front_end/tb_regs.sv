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
    bit          cclk_running = 1'b1;
    realtime     pclk_delay = 0.0;
    realtime     cclk_rise = 0.0;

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
    bit          steady = 1'b0;
    longint      model [0:15];

    int          passed = 0;
    int          failed = 0;
    int          errors = 0;
    bit          bad;
    bit          flip;
    int          sweep = 1;

    always #0.44445 if (cclk_running) clocks[CCLK] = !clocks[CCLK];
    always #1.0 if (fck0_running) clocks[FCK0] = !clocks[FCK0];
    always #1.0003 clocks[FCK1] = !clocks[FCK1];
    always #2.0 clocks[RCK] = !clocks[RCK];

    // Stretch one low phase of pclk on request, to move its phase against cclk
    always begin
        #2.5 clocks[PCLK] = 1'b1;
        #2.5 clocks[PCLK] = 1'b0;
        if (pclk_delay > 0.0) begin
            #(pclk_delay);
            pclk_delay = 0.0;
        end
    end

    always @(posedge clocks[CCLK]) cclk_rise = $realtime;

    // Number the pclk edges, so that an answer can be placed against a reset edge
    int          pclk_edges = 0;
    int          answer_edge = 0;

    always @(posedge clocks[PCLK]) pclk_edges++;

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
        if (steady) begin
            single[0] = 1'b1;
            missing = 9'd3;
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

    // Present a request from the current point between edges and return the cycle of the request that is answered
    // Signals seen just after an edge belong to the cycle that the next edge closes. A request raised while the
    // previous reg_ack is still high begins in the cycle after, once that transfer has ended.
    task automatic request(input bit write, input logic [7:0] address, input logic [31:0] data, input int limit,
                           output logic [31:0] result, output int cycles);
        int edges;
        bit overlap;
        overlap = reg_ack;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        edges = 0;
        do begin
            @(posedge clocks[PCLK]);
            #0.1;
            edges++;
        end while (!reg_ack && edges < limit);
        if (!reg_ack) error($sformatf("no reg_ack for address %h in %0d cycles", address, limit));
        cycles = edges + 1 - int'(overlap);
        answer_edge = pclk_edges + 1;
        result = reg_rdata;
        reg_req = 1'b0;
    endtask

    // Access the port and time the answer
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
        int cycles;
        @(negedge clocks[PCLK]);
        request(write, address, data, 200, result, cycles);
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

    // Phase of cclk at this instant, in eighths of its period
    function automatic int cclk_phase();
        int phase;
        phase = int'($floor(($realtime - cclk_rise) / 0.8889 * 8.0));
        return phase < 0 ? 0 : (phase > 7 ? 7 : phase);
    endfunction

    // Move the next pclk rising edge later by a fraction of a cclk period
    task automatic shift_pclk(input int step);
        @(posedge clocks[PCLK]);
        pclk_delay = 0.8889 * (step % 8) / 8.0 + 0.037;
        @(negedge clocks[PCLK]);
    endtask

    // Note when a settings transfer leaves pclk and when it lands
    bit          core_in_flight = 1'b0;
    bit [2:0]    lane_in_flight = 3'd0;

    always @(posedge clocks[PCLK]) begin
        if (dut.core_send) core_in_flight <= 1'b1;
        for (int lane = 0; lane < 3; lane++) begin
            if (dut.lane_send[lane]) lane_in_flight[lane] <= 1'b1;
        end
    end

    always @(posedge clocks[CCLK]) if (dut.core_load || !resets_n[CCLK]) core_in_flight <= 1'b0;
    always @(posedge clocks[FCK0]) if (dut.u_fwd0_config.dst_load || !resets_n[FCK0]) lane_in_flight[0] <= 1'b0;
    always @(posedge clocks[FCK1]) if (dut.u_fwd1_config.dst_load || !resets_n[FCK1]) lane_in_flight[1] <= 1'b0;
    always @(posedge clocks[RCK]) if (dut.u_rev_config.dst_load || !resets_n[RCK]) lane_in_flight[2] <= 1'b0;

    // Read a counter at a chosen point and judge its value against the model before and after
    task automatic timed_counter_read(input int index, input int limit, output int cycles, output int phase,
                                      output logic [31:0] result, output bit in_bounds);
        longint low;
        low = model[index];
        fork
            request(1'b0, 8'(32 + 4 * index), 32'd0, limit, result, cycles);
            begin
                @(posedge clocks[PCLK]);
                phase = cclk_phase();
            end
        join
        in_bounds = longint'(result) >= low && longint'(result) <= model[index];
    endtask

    task automatic clear_all();
        traffic = 1'b0;
        steady = 1'b0;
        repeat (10) @(posedge clocks[CCLK]);
        write_register(8'h18, 32'h0000_FFFF);
        for (int index = 0; index < 16; index++) model[index] = 0;
        expect_counters("after clearing all");
    endtask

    task automatic enter_reset(input int domain);
        @(negedge clocks[domain]);
        resets_n[domain] = 1'b0;
    endtask

    task automatic leave_reset(input int domain);
        @(negedge clocks[domain]);
        resets_n[domain] = 1'b1;
    endtask

    // Read STATUS until it shows a value, and return the pclk cycles taken
    task automatic await_status(input logic [31:0] want, input int limit, output int cycles, output logic [31:0] last);
        realtime start;
        start = $realtime;
        last = 32'hFFFF_FFFF;
        cycles = 0;
        while (last !== want && cycles < limit) begin
            access(1'b0, 8'h10, 32'd0, last);
            cycles = int'(($realtime - start) / 5.0);
        end
    endtask

    initial begin
        logic [31:0] result;
        longint      lower_bound;
        bad = $test$plusargs("bad");
        flip = $test$plusargs("flip");
        if (!$value$plusargs("sweep=%d", sweep)) sweep = 1;
        $display("register file%s%s", bad ? ", bad input" : "", flip ? ", interface outcomes turned around" : "");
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

        // Interface outcomes of the register port

        // Write every kind of address after a read that leaves reg_rdata nonzero
        begin
            localparam logic [87:0] WRITE_ADDRESSES = {8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h5C, 8'hFC};
            localparam logic [351:0] WRITE_DATA = {32'hFFFF_FFFF, 32'h3, 32'd32, 32'h42, 32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'd0,
                                                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
            logic [7:0]  address;
            int          cycles;
            clear_all();
            for (int index = 0; index < 11; index++) begin
                address = WRITE_ADDRESSES[8 * (10 - index) +: 8];
                expect_read(8'h00, 32'h7A90_0001, "ID before a write");
                @(negedge clocks[PCLK]);
                request(1'b1, address, WRITE_DATA[32 * (10 - index) +: 32], 20, result, cycles);
                if (result !== (flip ? 32'h7A90_0001 : 32'd0) || cycles != 2) begin
                    error($sformatf("write to %h answered in cycle %0d with reg_rdata %h", address, cycles, result));
                end
            end
            expect_counters("after writes to counter addresses");
            $display("  11 writes, each answered in its second cycle with reg_rdata %h", flip ? 32'h7A90_0001 : 32'd0);
            check("interface: a write is answered with reg_rdata at 0");
        end

        // Start counter reads at every phase of pclk against cclk, under traffic
        begin
            int          cycles;
            int          phase;
            int          worst;
            int          worst_phase [8];
            bit          in_bounds;
            int          covered;
            int          limit;
            limit = flip ? 3 : 12;
            worst = 0;
            for (int bin = 0; bin < 8; bin++) worst_phase[bin] = -1;
            traffic = 1'b1;
            for (int trial = 0; trial < 240 * sweep; trial++) begin
                shift_pclk(trial * 3 + trial / 8);
                timed_counter_read(trial % 16, 40, cycles, phase, result, in_bounds);
                if (!in_bounds) error($sformatf("counter %0d read %h outside the model", trial % 16, result));
                if (cycles > worst) worst = cycles;
                if (cycles > worst_phase[phase]) worst_phase[phase] = cycles;
            end
            traffic = 1'b0;
            covered = 0;
            for (int bin = 0; bin < 8; bin++) covered += worst_phase[bin] >= 0 ? 1 : 0;
            $display("  %0d reads: worst %0d pclk cycles, worst by cclk phase in eighths %0d %0d %0d %0d %0d %0d %0d %0d",
                     240 * sweep, worst, worst_phase[0], worst_phase[1], worst_phase[2], worst_phase[3], worst_phase[4],
                     worst_phase[5], worst_phase[6], worst_phase[7]);
            if (covered != 8) error($sformatf("reads started at only %0d of 8 phases", covered));
            if (worst > limit) error($sformatf("a counter read took %0d cycles, more than %0d", worst, limit));
            check("interface: a counter read is answered within 12 pclk cycles while cclk runs");
        end

        // Read a counter in the cycle after a CLEAR or TIMEOUT write
        begin
            int          cycles;
            int          phase;
            int          worst;
            bit          in_bounds;
            int          limit;
            limit = flip ? 3 : 12;
            worst = 0;
            for (int trial = 0; trial < 48 * sweep; trial++) begin
                shift_pclk(trial * 5);
                if (trial % 2 == 0) begin
                    write_register(8'h18, 32'(1 << (trial % 16)));
                    model[trial % 16] = 0;
                end else begin
                    write_register(8'h08, 32'd32);
                end
                timed_counter_read(trial % 16, 40, cycles, phase, result, in_bounds);
                if (!in_bounds) error($sformatf("counter %0d read %h outside the model", trial % 16, result));
                if (cycles > worst) worst = cycles;
            end
            $display("  %0d reads after a write: worst %0d pclk cycles", 48 * sweep, worst);
            if (worst > limit) error($sformatf("a counter read after a write took %0d cycles, more than %0d", worst, limit));
            check("interface: a counter read just after a CLEAR or TIMEOUT write is answered within 12 pclk cycles");
        end

        // Start a counter read in the first cycle after a pclk reset, at every phase
        begin
            int          cycles;
            int          phase;
            int          worst;
            int          worst_phase [8];
            bit          in_bounds;
            int          covered;
            int          limit;
            limit = flip ? 4 : 16;
            worst = 0;
            for (int bin = 0; bin < 8; bin++) worst_phase[bin] = -1;
            traffic = 1'b1;
            for (int trial = 0; trial < 96 * sweep; trial++) begin
                @(negedge clocks[PCLK]);
                resets_n[PCLK] = 1'b0;
                repeat (2 + trial % 4) @(negedge clocks[PCLK]);
                shift_pclk(trial * 3 + trial / 8);
                resets_n[PCLK] = 1'b1;
                timed_counter_read(trial % 16, 40, cycles, phase, result, in_bounds);
                if (!in_bounds) error($sformatf("counter %0d read %h outside the model", trial % 16, result));
                if (cycles > worst) worst = cycles;
                if (cycles > worst_phase[phase]) worst_phase[phase] = cycles;
                repeat (trial % 3) @(posedge clocks[PCLK]);
            end
            traffic = 1'b0;
            covered = 0;
            for (int bin = 0; bin < 8; bin++) covered += worst_phase[bin] >= 0 ? 1 : 0;
            $display("  %0d reads after a pclk reset: worst %0d pclk cycles, worst by cclk phase %0d %0d %0d %0d %0d %0d %0d %0d",
                     96 * sweep, worst, worst_phase[0], worst_phase[1], worst_phase[2], worst_phase[3], worst_phase[4],
                     worst_phase[5], worst_phase[6], worst_phase[7]);
            if (covered != 8) error($sformatf("reads started at only %0d of 8 phases", covered));
            if (worst > limit) error($sformatf("a counter read after pclk reset took %0d cycles, more than %0d", worst, limit));
            check("interface: a counter read in the first cycle after a pclk reset is answered within 16 pclk cycles");
        end

        // Clear two saturated counters while each counts in every cclk cycle
        begin
            logic [31:0] first_blocks;
            logic [31:0] first_missing;
            bit          blocks_seen;
            bit          missing_seen;
            clear_all();
            steady = 1'b1;
            @(negedge clocks[CCLK]);
            force dut.u_counters.u_missing_counter.value = 32'hFFFF_FFFF;
            force dut.u_counters.g_single[0].u_counter.value = 32'hFFFF_FFFF;
            @(negedge clocks[CCLK]);
            release dut.u_counters.u_missing_counter.value;
            release dut.u_counters.g_single[0].u_counter.value;
            repeat (20) @(negedge clocks[CCLK]);
            if (dut.u_counters.u_missing_counter.value !== 32'hFFFF_FFFF || dut.u_counters.g_single[0].u_counter.value !== 32'hFFFF_FFFF) begin
                error("counters not held at saturation");
            end
            blocks_seen = 1'b0;
            missing_seen = 1'b0;
            fork
                write_register(8'h18, 32'h0000_0401);
                begin
                    for (int waited = 0; waited < 400 && !(blocks_seen && missing_seen); waited++) begin
                        @(negedge clocks[CCLK]);
                        if (!blocks_seen && dut.u_counters.g_single[0].u_counter.value !== 32'hFFFF_FFFF) begin
                            blocks_seen = 1'b1;
                            first_blocks = dut.u_counters.g_single[0].u_counter.value;
                        end
                        if (!missing_seen && dut.u_counters.u_missing_counter.value !== 32'hFFFF_FFFF) begin
                            missing_seen = 1'b1;
                            first_missing = dut.u_counters.u_missing_counter.value;
                        end
                    end
                end
            join
            steady = 1'b0;
            $display("  first counts after the clear: FWD_BLOCKS %0d (events of 1), MISSING %0d (events of 3)",
                     first_blocks, first_missing);
            if (!blocks_seen || !missing_seen) error("a saturated counter was never cleared");
            else if (first_blocks !== (flip ? 32'd0 : 32'd1) || first_missing !== (flip ? 32'd0 : 32'd3)) begin
                error("a saturated counter did not restart from the event's count");
            end
            clear_all();
            check("interface: a saturated counter cleared with an event restarts from the event's count");
        end

        // Reset cclk at a sweep of points after a CTRL and TIMEOUT write
        begin
            int          cut;
            logic [1:0]  ctrl_value;
            logic [15:0] timeout_value;
            cut = 0;
            for (int trial = 0; trial < 24; trial++) begin
                ctrl_value = 2'(trial % 3);
                timeout_value = 16'(100 + trial);
                write_register(8'h08, 32'(timeout_value));
                write_register(8'h04, 32'(ctrl_value));
                repeat (trial) @(negedge clocks[CCLK]);
                if (core_in_flight) cut++;
                resets_n[CCLK] = 1'b0;
                repeat (20) @(negedge clocks[CCLK]);
                resets_n[CCLK] = 1'b1;
                repeat (30) @(posedge clocks[PCLK]);
                if (flip) begin
                    ctrl_value = 2'b11;
                    timeout_value = 16'd32;
                end
                if ({rev_record_en, fwd_record_en} !== ctrl_value || release_timeout !== timeout_value) begin
                    error($sformatf("reset %0d cclk cycles after the write: core settings %b %0d, register %b %0d", trial,
                                    {rev_record_en, fwd_record_en}, release_timeout, ctrl_value, timeout_value));
                end
            end
            $display("  24 cclk resets after a write, %0d of them with the transfer in flight", cut);
            if (cut == 0) error("no cclk reset met a transfer in flight");
            write_register(8'h04, 32'h3);
            write_register(8'h08, 32'd32);
            check("interface: settings cut by a cclk reset are sent again");
        end

        // Reset each lane at a sweep of points after a LANE_CFG write
        begin
            int          cut;
            logic [7:0]  lane_value;
            cut = 0;
            for (int lane = 0; lane < 3; lane++) begin
                for (int trial = 0; trial < 12; trial++) begin
                    lane_value = 8'(8'h10 + 16 * lane + trial);
                    write_register(8'h0C, 32'(lane_value));
                    repeat (trial) @(negedge clocks[FCK0 + lane]);
                    if (lane_in_flight[lane]) cut++;
                    resets_n[FCK0 + lane] = 1'b0;
                    repeat (10) @(negedge clocks[FCK0 + lane]);
                    resets_n[FCK0 + lane] = 1'b1;
                    repeat (40) @(posedge clocks[PCLK]);
                    if (lane_config[lane] !== (flip ? 8'h42 : lane_value)) begin
                        error($sformatf("lane %0d reset %0d cycles after the write: settings %h, register %h", lane, trial,
                                        lane_config[lane], lane_value));
                    end
                end
            end
            $display("  36 lane resets after a write, %0d of them with the transfer in flight", cut);
            if (cut == 0) error("no lane reset met a transfer in flight");
            write_register(8'h0C, 32'h42);
            check("interface: settings cut by a lane reset are sent again");
        end

        // Reset cclk while CLEAR bits are on their way, under traffic
        begin
            int          cut;
            int          waited;
            cut = 0;
            clear_all();
            traffic = 1'b1;
            for (int trial = 0; trial < 12; trial++) begin
                write_register(8'h18, 32'h0000_FFFF);
                waited = 0;
                while (!core_in_flight && waited < 40) begin
                    @(negedge clocks[CCLK]);
                    waited++;
                end
                repeat (trial % 4) @(negedge clocks[CCLK]);
                if (core_in_flight) cut++;
                resets_n[CCLK] = 1'b0;
                repeat (20) @(negedge clocks[CCLK]);
                resets_n[CCLK] = 1'b1;
                repeat (60) @(posedge clocks[PCLK]);
                traffic = 1'b0;
                repeat (10) @(posedge clocks[CCLK]);
                if (flip) model[0] = 0;
                expect_counters($sformatf("cclk reset %0d cycles into a CLEAR transfer", trial % 4));
                traffic = 1'b1;
            end
            traffic = 1'b0;
            $display("  12 cclk resets after a CLEAR write, %0d of them with the transfer in flight", cut);
            if (cut == 0) error("no cclk reset met a CLEAR transfer in flight");
            clear_all();
            check("interface: CLEAR bits cut by a cclk reset are not sent again");
        end

        // Read counters while cclk is held in reset
        begin
            int          cycles;
            int          phase;
            bit          in_bounds;
            int          want;
            want = flip ? 2 : 3;
            enter_reset(CCLK);
            repeat (10) @(posedge clocks[PCLK]);
            for (int trial = 0; trial < 32; trial++) begin
                shift_pclk(trial * 3);
                timed_counter_read(trial % 16, 40, cycles, phase, result, in_bounds);
                if (result !== 32'd0 || cycles != want) begin
                    error($sformatf("counter %0d read during cclk reset answered in cycle %0d with %h", trial % 16, cycles, result));
                end
            end
            leave_reset(CCLK);
            repeat (20) @(posedge clocks[PCLK]);
            $display("  32 counter reads during a cclk reset, each answered in cycle %0d with 0", want);
            check("interface: a counter read while cclk is in reset is answered with 0 in its third cycle");
        end

        // Start counter reads across the end of a cclk reset while FWD_BLOCKS counts every cycle
        begin
            int          cycles;
            int          phase;
            bit          in_bounds;
            realtime     rise;
            realtime     start;
            int          rise_edge;
            int          after;
            int          latest_zero;
            int          zeros;
            int          allowed;
            allowed = flip ? 1 : 4;
            latest_zero = 0;
            zeros = 0;
            steady = 1'b1;
            for (int trial = 0; trial < 192 * sweep; trial++) begin
                enter_reset(CCLK);
                repeat (12) @(posedge clocks[PCLK]);
                fork
                    begin
                        #(10.0 + (trial % 24) * 0.21 + (trial / 192) * 0.037);
                        leave_reset(CCLK);
                        rise = $realtime;
                        rise_edge = pclk_edges;
                    end
                    begin
                        repeat ((trial % 192) / 24) @(negedge clocks[PCLK]);
                        @(negedge clocks[PCLK]);
                        start = $realtime;
                        timed_counter_read(0, 40, cycles, phase, result, in_bounds);
                    end
                join
                // Count the pclk edges from the rise of cclk_rst_n to the edge that closes the answer
                after = answer_edge - rise_edge;
                if (after <= 0) begin
                    if (result !== 32'd0 || cycles != 3) error($sformatf("read within the reset answered in cycle %0d with %h", cycles, result));
                end else if (result === 32'd0) begin
                    zeros++;
                    if (after > latest_zero) latest_zero = after;
                    if (after > allowed) error($sformatf("read answered in pclk cycle %0d after cclk_rst_n rose returned 0", after));
                end else if (!in_bounds) begin
                    error($sformatf("read answered in pclk cycle %0d after cclk_rst_n rose returned %h, model %0d", after, result, model[0]));
                end
                repeat (4) @(posedge clocks[PCLK]);
            end
            steady = 1'b0;
            $display("  %0d reads around the end of a cclk reset: %0d returned 0 after it, the latest in pclk cycle %0d after cclk_rst_n rose",
                     192 * sweep, zeros, latest_zero);
            check("interface: a counter read returns 0 only up to four pclk cycles after cclk_rst_n rises");
            clear_all();
        end

        // Start a counter read in the first pclk cycle after cclk_rst_n rises, with the rise swept over a pclk period
        begin
            int          cycles;
            int          phase;
            bit          in_bounds;
            int          worst;
            int          slow;
            realtime     rise;
            realtime     start;
            worst = 0;
            slow = 0;
            for (int trial = 0; trial < 256 * sweep; trial++) begin
                enter_reset(CCLK);
                repeat (12) @(posedge clocks[PCLK]);
                #((trial % 256) * 0.0195 + (trial / 256) * 0.0071);
                leave_reset(CCLK);
                rise = $realtime;
                @(negedge clocks[PCLK]);
                start = $realtime;
                timed_counter_read(trial % 16, 40, cycles, phase, result, in_bounds);
                if (cycles > worst) worst = cycles;
                if (cycles > (flip ? 3 : 16)) begin
                    slow++;
                    error($sformatf("read started %.2f ns after cclk_rst_n rose answered in cycle %0d", start - rise, cycles));
                end
                repeat (4) @(posedge clocks[PCLK]);
            end
            $display("  %0d reads started in the first pclk cycle after cclk_rst_n rose: worst %0d pclk cycles, %0d above 16",
                     256 * sweep, worst, slow);
            check("interface: a counter read just after a cclk reset is answered within 16 pclk cycles");
        end

        // Stop cclk outside reset and read a counter
        begin
            int          cycles;
            int          phase;
            bit          in_bounds;
            bit          early;
            realtime     restart;
            realtime     answered;
            int          worst_after;
            traffic = 1'b1;
            repeat (50) @(posedge clocks[CCLK]);
            traffic = 1'b0;
            repeat (10) @(posedge clocks[CCLK]);
            worst_after = 0;
            for (int trial = 0; trial < 8; trial++) begin
                #(trial * 0.13);
                cclk_running = 1'b0;
                repeat (10) @(posedge clocks[PCLK]);
                access(1'b0, 8'h00, 32'd0, result);
                @(negedge clocks[PCLK]);
                request(1'b0, 8'h00, 32'd0, 20, result, cycles);
                if (result !== 32'h7A90_0001 || cycles != 2) error($sformatf("ID read with cclk stopped answered in cycle %0d", cycles));
                early = 1'b0;
                fork
                    begin
                        @(negedge clocks[PCLK]);
                        timed_counter_read(trial, 200, cycles, phase, result, in_bounds);
                        answered = $realtime - 0.1;
                    end
                    begin
                        repeat (60 + trial) @(posedge clocks[PCLK]);
                        #0.2;
                        early = !reg_req;
                        restart = $realtime;
                        cclk_running = 1'b1;
                    end
                join
                if (flip ? !early : early) error($sformatf("counter read answered while cclk was stopped"));
                if (!in_bounds) error($sformatf("counter %0d read %h after cclk returned, model %0d", trial, result, model[trial]));
                if (!early && int'((answered - restart) / 5.0) > worst_after) worst_after = int'((answered - restart) / 5.0);
                repeat (10) @(posedge clocks[PCLK]);
            end
            $display("  8 counter reads with cclk stopped: held until it ran again, then answered within %0d pclk cycles",
                     worst_after);
            check("interface: a counter read while cclk is stopped is held until cclk runs again");
        end

        // Reset every domain, pclk last, and read STATUS in the first cycle after
        begin
            int          cycles;
            int          waited;
            logic [31:0] first;
            logic [31:0] want;
            logic [31:0] seen;
            locked = 3'd0;
            deskew_aligned = 1'b0;
            rp_set = 1'b0;
            want = flip ? 32'h0 : 32'h0000_01E0;
            fork
                enter_reset(CCLK);
                enter_reset(FCK0);
                enter_reset(FCK1);
                enter_reset(RCK);
                enter_reset(PCLK);
            join
            repeat (6) @(posedge clocks[RCK]);
            fork
                leave_reset(CCLK);
                leave_reset(FCK0);
                leave_reset(FCK1);
                leave_reset(RCK);
            join
            leave_reset(PCLK);
            request(1'b0, 8'h10, 32'd0, 20, first, cycles);
            if (first !== want || cycles != 2) error($sformatf("STATUS in the first cycle after reset read %h in cycle %0d", first, cycles));
            await_status(32'd0, 100, waited, seen);
            if (seen !== 32'd0) error($sformatf("STATUS still %h %0d cycles after reset", seen, waited));
            $display("  STATUS read %h in the first cycle after reset and 0 after %0d pclk cycles", first, waited);
            check("interface: STATUS reads 0x0000_01E0 after a reset of every domain, then 0 once the links are up");
        end

        // Release pclk first and the other domains one at a time
        begin
            int          waited;
            logic [31:0] seen;
            logic [31:0] want;
            fork
                enter_reset(CCLK);
                enter_reset(FCK0);
                enter_reset(FCK1);
                enter_reset(RCK);
                enter_reset(PCLK);
            join
            repeat (3) @(negedge clocks[PCLK]);
            leave_reset(PCLK);
            want = flip ? 32'h0000_01C0 : 32'h0000_01E0;
            for (int index = 0; index < 4; index++) expect_read(8'h10, want, "STATUS with every other domain in reset");
            repeat (20) @(posedge clocks[PCLK]);
            expect_read(8'h10, want, "STATUS with every other domain in reset");
            for (int domain = CCLK; domain <= RCK; domain++) begin
                leave_reset(domain);
                want = 32'h0000_01E0 & ~((32'h0000_0040 << domain) - 32'h0000_0020);
                await_status(want, 100, waited, seen);
                if (seen !== want) error($sformatf("STATUS %h after domain %0d left reset, expected %h", seen, domain, want));
                $display("  STATUS %h %0d pclk cycles after domain %0d left reset", seen, waited, domain);
                repeat (20) @(posedge clocks[PCLK]);
                expect_read(8'h10, want, "STATUS with the later domains in reset");
            end
            repeat (20) @(posedge clocks[PCLK]);
            expect_settings(2'b11, 16'd32, 8'h42, "after reset");
            check("interface: STATUS bits 5 to 8 clear as each domain's link comes up");
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
