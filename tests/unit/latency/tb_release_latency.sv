// Release latency bench
`include "tap_tb_lane.sv"

module tb_release_latency;

    localparam int PARAM_COUNT = 23;
    localparam int MAX_EVENTS = 64;
    localparam int MAX_FLIGHT = 256;

    logic        cclk;
    logic        cclk_rst_n;
    logic        fck0;
    logic        fck0_rst_n;
    logic [31:0] fwd0_data;
    logic        fck1;
    logic        fck1_rst_n;
    logic [31:0] fwd1_data;
    logic        rck;
    logic        rck_rst_n;
    logic [31:0] rev_data;
    logic        rec_valid;
    logic        rec_ready;
    logic [63:0] rec_data;
    logic [15:0] rec_tag;
    logic        pclk;
    logic        pclk_rst_n;
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        test_clk;
    logic        test_mode;
    logic        scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    dendera_tap dut (.*);

    tap_tb_lane u_fwd0_lane (.clk(fck0), .data(fwd0_data));
    tap_tb_lane u_fwd1_lane (.clk(fck1), .data(fwd1_data));
    tap_tb_lane u_rev_lane (.clk(rck), .data(rev_data));

    // Registers on the release path
    // The release address register and the write register in front of the banks are read, never the handshake
    // between them, because a netlist keeps registers and not the nets that decide a load.
    `include "release_probes.svh"

    logic [63:0]  params [PARAM_COUNT];
    logic [127:0] events [MAX_EVENTS];
    longint       cclk_period_ps;
    longint       cclk_first_ps;
    longint       pclk_period_ps;
    longint       pclk_first_ps;
    longint       end_time_ps;
    bit           loaded;
    bit           ready_random;
    bit           ready_level;
    int           ready_threshold;
    logic [31:0]  ready_state;
    string        case_dir;

    // Read the case
    initial begin
        cclk_rst_n = 1'b0;
        fck0_rst_n = 1'b0;
        fck1_rst_n = 1'b0;
        rck_rst_n = 1'b0;
        pclk_rst_n = 1'b0;
        rec_ready = 1'b1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        ready_random = 0;
        ready_level = 1;
        loaded = 0;

        // Let the lane drivers take their defaults first
        #0.001;
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("LATENCY ERROR no +case=DIR given");
            $finish;
        end
        for (int i = 0; i < PARAM_COUNT; i++) begin
            params[i] = '0;
        end
        $readmemh({case_dir, "/params.hex"}, params);
        if (params[0] != 64'd1) begin
            $display("LATENCY ERROR %s/params.hex reads as format version %0d", case_dir, params[0]);
            $finish;
        end
        for (int i = 0; i < MAX_EVENTS; i++) begin
            events[i] = '0;
        end
        if (params[19] > 0) begin
            $readmemh({case_dir, "/events.hex"}, events);
        end
        u_fwd0_lane.load({case_dir, "/fwd0.hex"}, int'(params[11]));
        u_fwd1_lane.load({case_dir, "/fwd1.hex"}, int'(params[12]));
        u_rev_lane.load({case_dir, "/rev.hex"}, int'(params[13]));

        cclk_period_ps = longint'(params[1]);
        cclk_first_ps = longint'(params[6]);
        u_fwd0_lane.period_ps = longint'(params[2]);
        u_fwd0_lane.first_edge_ps = longint'(params[7]);
        u_fwd1_lane.period_ps = longint'(params[3]);
        u_fwd1_lane.first_edge_ps = longint'(params[8]);
        u_rev_lane.period_ps = longint'(params[4]);
        u_rev_lane.first_edge_ps = longint'(params[9]);
        pclk_period_ps = longint'(params[5]);
        pclk_first_ps = longint'(params[10]);
        end_time_ps = longint'(params[20]);
        $display("LATENCY case %s, cclk %0d ps, %0d events, end at %0d ns", case_dir, cclk_period_ps, params[19],
                 end_time_ps / 1000);
        loaded = 1;
        u_fwd0_lane.started = 1;
        u_fwd1_lane.started = 1;
        u_rev_lane.started = 1;
    end

    // Run the core, register and test clocks
    initial begin
        cclk = 1'b0;
        wait (loaded);
        #(real'(cclk_first_ps) / 1000.0 - $realtime);
        forever begin
            cclk = 1'b1;
            #(real'(cclk_period_ps / 2) / 1000.0);
            cclk = 1'b0;
            #(real'(cclk_period_ps - cclk_period_ps / 2) / 1000.0);
        end
    end

    initial begin
        pclk = 1'b0;
        wait (loaded);
        #(real'(pclk_first_ps) / 1000.0 - $realtime);
        forever begin
            pclk = 1'b1;
            #(real'(pclk_period_ps / 2) / 1000.0);
            pclk = 1'b0;
            #(real'(pclk_period_ps - pclk_period_ps / 2) / 1000.0);
        end
    end

    initial begin
        test_clk = 1'b0;
        forever begin
            #5.0;
            test_clk = ~test_clk;
        end
    end

    // Drive rec_ready after each core edge
    always @(posedge cclk) begin
        #0.05;
        if (ready_random) begin
            ready_state = {ready_state[30:0], ready_state[31] ^ ready_state[21] ^ ready_state[1] ^ ready_state[0]};
            rec_ready = int'(ready_state[7:0]) < ready_threshold;
        end else begin
            rec_ready = ready_level;
        end
    end

    // Write a register and wait for its acknowledge
    task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
        @(posedge pclk);
        #1.0;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = addr;
        reg_wdata = data;
        do begin
            @(posedge pclk);
            #1.0;
        end while (!reg_ack);
        reg_req = 1'b0;
        reg_we = 1'b0;
    endtask

    // Play the events that shape traffic
    // Type 01 asserts a reset and 02 releases it, so bit 1 of the type is the new rst_n level.
    initial begin
        logic [127:0] entry;
        wait (loaded);
        for (int i = 0; i < int'(params[19]); i++) begin
            entry = events[i];
            if ($realtime < real'(entry[127:80]) / 1000.0) begin
                #(real'(entry[127:80]) / 1000.0 - $realtime);
            end
            case (entry[79:72])
                8'h01, 8'h02: begin
                    case (entry[71:64])
                        8'd0: cclk_rst_n = entry[73];
                        8'd1: fck0_rst_n = entry[73];
                        8'd2: fck1_rst_n = entry[73];
                        8'd3: rck_rst_n = entry[73];
                        8'd4: pclk_rst_n = entry[73];
                        default: $display("LATENCY ERROR event names reset domain %0d", entry[71:64]);
                    endcase
                end
                8'h03: begin
                    ready_random = 0;
                    ready_level = entry[0];
                end
                8'h04: write_register(entry[71:64], entry[31:0]);
                8'h05: ;
                8'h06, 8'h07: begin
                    case (entry[71:64])
                        8'd1: u_fwd0_lane.enabled = entry[72];
                        8'd2: u_fwd1_lane.enabled = entry[72];
                        8'd3: u_rev_lane.enabled = entry[72];
                        default: $display("LATENCY ERROR event names lane %0d", entry[71:64]);
                    endcase
                end
                8'h08: begin
                    ready_random = 1;
                    ready_threshold = int'(entry[7:0]);
                    ready_state = {entry[31:16], ~entry[31:16]} | 32'h1;
                end
                default: $display("LATENCY ERROR unknown event type %02h", entry[79:72]);
            endcase
        end
    end

    // Releases in flight, oldest first
    longint     flight_cycle [$];
    logic [15:0] flight_tag [$];
    bit         flight_conflict [$];
    bit         flight_stall [$];
    bit         flight_reverse [$];
    bit         flight_queued [$];
    longint     cycle;
    bit         beat_held;
    bit         held_conflict;
    bit         last_conflict;
    int         measured;
`ifdef RTL_HANDSHAKE
    bit         last_handshake;
`endif

    initial begin
        cycle = 0;
        beat_held = 0;
        last_conflict = 0;
        measured = 0;
`ifdef RTL_HANDSHAKE
        last_handshake = 0;
`endif
    end

    // Sample between edges: the register contents seen here were loaded at the last rising edge
    always @(negedge cclk) begin
        cycle = cycle + 1;
        held_conflict = held_valid && !held_missing && write_valid && write_bank == held_bank;
        if (!cclk_rst_n) begin
            flight_cycle.delete();
            flight_tag.delete();
            flight_conflict.delete();
            flight_stall.delete();
            flight_reverse.delete();
            flight_queued.delete();
            beat_held = 0;
        end else begin

            // Start a release at the edge that loaded the address register
            // A register that was not held by a write in the last cycle took its valid from the tracker at this
            // edge, so a valid entry now is a new load, dated to the end of the last cycle.
            if (held_valid && !last_conflict) begin
                if (flight_cycle.size() >= MAX_FLIGHT) begin
                    $display("LATENCY ERROR more than %0d releases in flight", MAX_FLIGHT);
                end else begin
                    flight_cycle.push_back(cycle - 1);
                    flight_tag.push_back(held_tag);
                    flight_conflict.push_back(0);
                    flight_stall.push_back(0);
                    flight_reverse.push_back(0);
                    flight_queued.push_back(0);
                end
            end

            // Mark the release held in the address register when a write owns its bank
            if (held_conflict && flight_cycle.size() > 0) begin
                flight_conflict[flight_cycle.size() - 1] = 1;
            end

            // Note port stalls and reverse beats against every release in flight
            for (int i = 0; i < flight_cycle.size(); i++) begin
                if (!rec_ready) begin
                    flight_stall[i] = 1;
                end
                if (rec_valid && !beat_held && rec_tag[15]) begin
                    flight_reverse[i] = 1;
                end
            end

            // Match a new forward beat on the port to the oldest release
            if (rec_valid && !beat_held && !rec_tag[15]) begin
                if (flight_cycle.size() == 0) begin
                    $display("LATENCY ERROR forward beat with tag %04h at cycle %0d has no release in flight",
                             rec_tag, cycle);
                end else begin
                    $display("LATENCY beat %0d tag %04h cycles %0d conflict %0d stall %0d reverse %0d queued %0d",
                             measured, flight_tag[0], cycle - flight_cycle[0] - 1, flight_conflict[0],
                             flight_stall[0], flight_reverse[0], flight_queued[0]);
                    if ((flight_tag[0] & tag_mask) != (rec_tag & tag_mask)) begin
                        $display("LATENCY ERROR beat tag %04h, release tag %04h", rec_tag, flight_tag[0]);
                    end

                    // A late beat holds back every release behind it in the output FIFO
                    if (flight_conflict[0] || flight_stall[0] || flight_reverse[0] || flight_queued[0]) begin
                        for (int i = 1; i < flight_cycle.size(); i++) begin
                            flight_queued[i] = 1;
                        end
                    end
                    measured = measured + 1;
                    void'(flight_cycle.pop_front());
                    void'(flight_tag.pop_front());
                    void'(flight_conflict.pop_front());
                    void'(flight_stall.pop_front());
                    void'(flight_reverse.pop_front());
                    void'(flight_queued.pop_front());
                end
            end
            beat_held = rec_valid && !rec_ready;
        end

`ifdef RTL_HANDSHAKE
        // Compare the registers' view with the handshake and conflict of the RTL
        if (cclk_rst_n && (held_valid && !last_conflict) != last_handshake) begin
            $display("LATENCY ERROR cycle %0d: the address register shows load %0d, the handshake %0d", cycle,
                     held_valid && !last_conflict, last_handshake);
        end
        if (cclk_rst_n && held_conflict != rtl_conflict) begin
            $display("LATENCY ERROR cycle %0d: the registers show conflict %0d, the RTL %0d", cycle, held_conflict,
                     rtl_conflict);
        end
        last_handshake = rtl_handshake;
`endif
        last_conflict = held_conflict;
    end

    // Stop at the case's end time
    initial begin
        wait (loaded);
        #(real'(end_time_ps) / 1000.0 - $realtime);
        $display("LATENCY done at %0t, %0d beats measured, %0d releases still in flight", $realtime, measured,
                 flight_cycle.size());
        $finish;
    end

endmodule
