// Register file and its crossings
module tap_regs (
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        cclk,
    input  logic        cclk_rst_n,
    output logic        fwd_record_en,
    output logic        rev_record_en,
    output logic [15:0] release_timeout,
    input  logic        deskew_aligned,
    input  logic        rp_set,
    input  logic        fwd_block_done,
    input  logic        fwd_block_corrected,
    input  logic        fwd_block_uncorrectable,
    input  logic [3:0]  fwd_symbols_corrected,
    input  logic        rev_block_done,
    input  logic        rev_block_corrected,
    input  logic        rev_block_uncorrectable,
    input  logic        header_error,
    input  logic        stale,
    input  logic        dropped,
    input  logic [8:0]  missing,
    input  logic        inferred,
    input  logic        retransmission,
    input  logic [6:0]  block_drop,
    input  logic        rev_frame_dropped,
    input  logic [2:0]  lock_loss,
    input  logic        fck0,
    input  logic        fck0_rst_n,
    output logic [3:0]  fwd0_lock_markers,
    output logic [3:0]  fwd0_loss_markers,
    input  logic        fwd0_locked,
    input  logic        fck1,
    input  logic        fck1_rst_n,
    output logic [3:0]  fwd1_lock_markers,
    output logic [3:0]  fwd1_loss_markers,
    input  logic        fwd1_locked,
    input  logic        rck,
    input  logic        rck_rst_n,
    output logic [3:0]  rev_lock_markers,
    output logic [3:0]  rev_loss_markers,
    input  logic        rev_locked
);

    localparam logic [31:0] ID_VALUE = 32'h7A90_0001;
    localparam logic [1:0]  CTRL_RESET = 2'b11;
    localparam logic [15:0] TIMEOUT_RESET = 16'd32;
    localparam logic [7:0]  LANE_RESET = 8'h42;

    logic [5:0]  word;
    logic        answer;
    logic        access;
    logic        counter_read;
    logic        write_ctrl;
    logic        write_timeout;
    logic        write_lane;
    logic        write_scratch;
    logic        write_clear;
    logic [1:0]  ctrl;
    logic [15:0] timeout;
    logic [7:0]  lane_config;
    logic [31:0] scratch;
    logic [15:0] clear_pending;
    logic [31:0] register_value;
    logic [31:0] status;

    logic        core_send;
    logic        core_ready;
    logic        core_link_up;
    logic        core_dirty;
    logic [33:0] core_config;
    logic        core_load;

    logic [2:0]  lane_send;
    logic [2:0]  lane_ready;
    logic [2:0]  lane_link_up;
    logic [2:0]  lane_dirty;
    logic [7:0]  fwd0_config;
    logic [7:0]  fwd1_config;
    logic [7:0]  rev_config;

    logic        read_waiting;
    logic        read_started;
    logic [3:0]  read_counter;
    logic        snapshot_start;
    logic        snapshot_ready;
    logic        snapshot_done;
    logic [31:0] snapshot_response;
    logic        snapshot_link_up;
    logic        snapshot_in_reset;
    logic [3:0]  counter_select;
    logic [31:0] counter_value;

    logic [2:0]  lane_locked_seen;
    logic [1:0]  core_status_seen;

    // Decode the access
    // A request is taken once, in a cycle without reg_ack, and the address bits 1:0 are ignored.
    assign word = reg_addr[7:2];
    assign access = reg_req && !answer && !read_waiting;
    assign counter_read = !reg_we && word >= 6'd8 && word <= 6'd23;
    assign write_ctrl = access && reg_we && word == 6'd1;
    assign write_timeout = access && reg_we && word == 6'd2;
    assign write_lane = access && reg_we && word == 6'd3;
    assign write_scratch = access && reg_we && word == 6'd5;
    assign write_clear = access && reg_we && word == 6'd6;

    // Hold the writable registers
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            ctrl <= CTRL_RESET;
            timeout <= TIMEOUT_RESET;
            lane_config <= LANE_RESET;
            scratch <= 32'd0;
        end else begin
            if (write_ctrl) begin
                ctrl <= reg_wdata[1:0];
            end
            if (write_timeout) begin
                timeout <= reg_wdata[15:0];
            end
            if (write_lane) begin
                lane_config <= reg_wdata[7:0];
            end
            if (write_scratch) begin
                scratch <= reg_wdata;
            end
        end
    end

    // Collect clears until they are sent
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            clear_pending <= 16'd0;
        end else begin
            clear_pending <= (core_send ? 16'd0 : clear_pending) | (write_clear ? reg_wdata[15:0] : 16'd0);
        end
    end

    // Mark a link for sending after a write, and whenever it is down
    // A write during a transfer sets the mark again, so the last value written is always the one that arrives.
    assign core_send = core_ready && core_dirty;

    always_ff @(posedge pclk) begin
        if (!pclk_rst_n || !core_link_up) begin
            core_dirty <= 1'b1;
        end else if (write_ctrl || write_timeout || write_clear) begin
            core_dirty <= 1'b1;
        end else if (core_send) begin
            core_dirty <= 1'b0;
        end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane_mark
        assign lane_send[lane] = lane_ready[lane] && lane_dirty[lane];

        always_ff @(posedge pclk) begin
            if (!pclk_rst_n || !lane_link_up[lane]) begin
                lane_dirty[lane] <= 1'b1;
            end else if (write_lane) begin
                lane_dirty[lane] <= 1'b1;
            end else if (lane_send[lane]) begin
                lane_dirty[lane] <= 1'b0;
            end
        end
    end

    // Send the core settings and the lane settings
    tap_config_link #(
        .WIDTH      (34),
        .RESET_VALUE({16'd0, TIMEOUT_RESET, CTRL_RESET})
    ) u_core_config (
        .src_clk       (pclk),
        .src_rst_n     (pclk_rst_n),
        .src_send      (core_send),
        .src_data      ({clear_pending, timeout, ctrl}),
        .src_ready     (core_ready),
        .src_link_up   (core_link_up),
        .src_peer_reset(),
        .dst_clk       (cclk),
        .dst_rst_n     (cclk_rst_n),
        .dst_data      (core_config),
        .dst_load      (core_load)
    );

    assign fwd_record_en = core_config[0];
    assign rev_record_en = core_config[1];
    assign release_timeout = core_config[17:2];

    tap_config_link #(
        .WIDTH      (8),
        .RESET_VALUE(LANE_RESET)
    ) u_fwd0_config (
        .src_clk       (pclk),
        .src_rst_n     (pclk_rst_n),
        .src_send      (lane_send[0]),
        .src_data      (lane_config),
        .src_ready     (lane_ready[0]),
        .src_link_up   (lane_link_up[0]),
        .src_peer_reset(),
        .dst_clk       (fck0),
        .dst_rst_n     (fck0_rst_n),
        .dst_data      (fwd0_config),
        .dst_load      ()
    );

    tap_config_link #(
        .WIDTH      (8),
        .RESET_VALUE(LANE_RESET)
    ) u_fwd1_config (
        .src_clk       (pclk),
        .src_rst_n     (pclk_rst_n),
        .src_send      (lane_send[1]),
        .src_data      (lane_config),
        .src_ready     (lane_ready[1]),
        .src_link_up   (lane_link_up[1]),
        .src_peer_reset(),
        .dst_clk       (fck1),
        .dst_rst_n     (fck1_rst_n),
        .dst_data      (fwd1_config),
        .dst_load      ()
    );

    tap_config_link #(
        .WIDTH      (8),
        .RESET_VALUE(LANE_RESET)
    ) u_rev_config (
        .src_clk       (pclk),
        .src_rst_n     (pclk_rst_n),
        .src_send      (lane_send[2]),
        .src_data      (lane_config),
        .src_ready     (lane_ready[2]),
        .src_link_up   (lane_link_up[2]),
        .src_peer_reset(),
        .dst_clk       (rck),
        .dst_rst_n     (rck_rst_n),
        .dst_data      (rev_config),
        .dst_load      ()
    );

    assign fwd0_lock_markers = fwd0_config[3:0];
    assign fwd0_loss_markers = fwd0_config[7:4];
    assign fwd1_lock_markers = fwd1_config[3:0];
    assign fwd1_loss_markers = fwd1_config[7:4];
    assign rev_lock_markers = rev_config[3:0];
    assign rev_loss_markers = rev_config[7:4];

    // Count core events
    tap_counter_bank u_counters (
        .clk                    (cclk),
        .rst_n                  (cclk_rst_n),
        .clear                  (core_load ? core_config[33:18] : 16'd0),
        .select                 (counter_select),
        .value                  (counter_value),
        .fwd_block_done         (fwd_block_done),
        .fwd_block_corrected    (fwd_block_corrected),
        .fwd_block_uncorrectable(fwd_block_uncorrectable),
        .fwd_symbols_corrected  (fwd_symbols_corrected),
        .rev_block_done         (rev_block_done),
        .rev_block_corrected    (rev_block_corrected),
        .rev_block_uncorrectable(rev_block_uncorrectable),
        .header_error           (header_error),
        .stale                  (stale),
        .dropped                (dropped),
        .missing                (missing),
        .inferred               (inferred),
        .retransmission         (retransmission),
        .block_drop             (block_drop),
        .rev_frame_dropped      (rev_frame_dropped),
        .lock_loss              (lock_loss)
    );

    // Fetch one counter through the snapshot handshake
    // A read starts only once no setting is waiting for the core, so that it sees every clear written before it.
    assign snapshot_start = read_waiting && !read_started && snapshot_ready && core_ready && !core_dirty;

    tap_snapshot_link #(
        .REQUEST_WIDTH (4),
        .RESPONSE_WIDTH(32)
    ) u_snapshot (
        .src_clk       (pclk),
        .src_rst_n     (pclk_rst_n),
        .src_start     (snapshot_start),
        .src_request   (read_counter),
        .src_ready     (snapshot_ready),
        .src_done      (snapshot_done),
        .src_response  (snapshot_response),
        .src_link_up   (snapshot_link_up),
        .src_peer_reset(snapshot_in_reset),
        .dst_clk       (cclk),
        .dst_rst_n     (cclk_rst_n),
        .dst_request   (counter_select),
        .dst_response  (counter_value)
    );

    // Synchronize the status bits
    tap_sync #(
        .WIDTH(1)
    ) u_fwd0_locked_sync (
        .clk  (pclk),
        .rst_n(pclk_rst_n),
        .d    (fwd0_locked),
        .q    (lane_locked_seen[0])
    );

    tap_sync #(
        .WIDTH(1)
    ) u_fwd1_locked_sync (
        .clk  (pclk),
        .rst_n(pclk_rst_n),
        .d    (fwd1_locked),
        .q    (lane_locked_seen[1])
    );

    tap_sync #(
        .WIDTH(1)
    ) u_rev_locked_sync (
        .clk  (pclk),
        .rst_n(pclk_rst_n),
        .d    (rev_locked),
        .q    (lane_locked_seen[2])
    );

    tap_sync #(
        .WIDTH(2)
    ) u_core_status_sync (
        .clk  (pclk),
        .rst_n(pclk_rst_n),
        .d    ({rp_set, deskew_aligned}),
        .q    (core_status_seen)
    );

    // A domain reads as in reset until its configuration link is up again, which also covers a stopped lane clock
    assign status = {23'd0, ~lane_link_up, ~core_link_up, core_status_seen, lane_locked_seen};

    // Select the register read
    always_comb begin
        case (word)
            6'd0:    register_value = ID_VALUE;
            6'd1:    register_value = {30'd0, ctrl};
            6'd2:    register_value = {16'd0, timeout};
            6'd3:    register_value = {24'd0, lane_config};
            6'd4:    register_value = status;
            6'd5:    register_value = scratch;
            default: register_value = 32'd0;
        endcase
    end

    // Answer the access
    // A counter read completes with 0 once the core is seen in reset, so the port never waits on a core reset.
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            answer <= 1'b0;
            reg_rdata <= 32'd0;
            read_waiting <= 1'b0;
            read_started <= 1'b0;
            read_counter <= 4'd0;
        end else begin
            answer <= 1'b0;
            if (access && !counter_read) begin
                answer <= 1'b1;
                reg_rdata <= reg_we ? 32'd0 : register_value;
            end else if (access) begin
                read_waiting <= 1'b1;
                read_counter <= reg_addr[5:2] ^ 4'd8;
            end
            if (read_waiting) begin
                if (snapshot_done) begin
                    answer <= 1'b1;
                    reg_rdata <= snapshot_response;
                    read_waiting <= 1'b0;
                    read_started <= 1'b0;
                end else if (!snapshot_link_up && snapshot_in_reset) begin
                    answer <= 1'b1;
                    reg_rdata <= 32'd0;
                    read_waiting <= 1'b0;
                    read_started <= 1'b0;
                end else if (snapshot_start) begin
                    read_started <= 1'b1;
                end
            end
        end
    end

    // Withhold the answer from the first cycle of a pclk reset, since the reset acts on the next edge
    assign reg_ack = answer && pclk_rst_n;

endmodule
