// Lane elastic buffer
module tap_elastic_buffer (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        ew_valid,
    input  logic [32:0] ew_data,
    input  logic        ew_block_drop,
    input  logic        ew_lock_loss,
    output logic [3:0]  ew_level,
    output logic        ew_link_up,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        er_valid,
    output logic [32:0] er_data,
    output logic        er_block_drop,
    output logic        er_lock_loss,
    output logic        er_link_up
);

    logic        write_request;
    logic        write_acknowledge;
    logic        read_request;
    logic        read_acknowledge;
    logic [32:0] entry [0:7];
    logic [3:0]  write_pointer;
    logic [3:0]  write_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_seen;
    logic [3:0]  read_seen;
    logic        drop_toggle;
    logic        loss_toggle;
    logic [3:0]  read_pointer;
    logic [3:0]  read_next;
    logic [3:0]  read_gray;
    logic [3:0]  write_gray_seen;
    logic        drop_seen;
    logic        loss_seen;
    logic        drop_last;
    logic        loss_last;
    logic        pop;
    logic        write_clear;
    logic        read_clear;

    // Reset handshake, write end
    tap_link_reset u_write_link (
        .clk             (wr_clk),
        .rst_n           (wr_rst_n),
        .peer_request    (read_request),
        .peer_acknowledge(read_acknowledge),
        .request         (write_request),
        .acknowledge     (write_acknowledge),
        .peer_reset      (),
        .link_up         (ew_link_up),
        .link_clear      (write_clear)
    );

    // Reset handshake, read end
    tap_link_reset u_read_link (
        .clk             (rd_clk),
        .rst_n           (rd_rst_n),
        .peer_request    (write_request),
        .peer_acknowledge(write_acknowledge),
        .request         (read_request),
        .acknowledge     (read_acknowledge),
        .peer_reset      (),
        .link_up         (er_link_up),
        .link_clear      (read_clear)
    );

    // Store the word
    always_ff @(posedge wr_clk) begin
        if (ew_valid && ew_link_up) begin
            entry[write_pointer[2:0]] <= ew_data;
        end
    end

    // Advance the write pointer
    assign write_next = write_pointer + 4'd1;

    always_ff @(posedge wr_clk) begin
        if (write_clear) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (ew_valid && ew_link_up) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // Bring the read pointer over
    tap_sync #(
        .WIDTH(4)
    ) u_read_pointer_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (read_gray),
        .q    (read_gray_seen)
    );

    // Count the words held, as seen from the write side
    assign read_seen[3] = read_gray_seen[3];
    assign read_seen[2] = read_seen[3] ^ read_gray_seen[2];
    assign read_seen[1] = read_seen[2] ^ read_gray_seen[1];
    assign read_seen[0] = read_seen[1] ^ read_gray_seen[0];
    assign ew_level = write_pointer - read_seen;

    // Turn lane events into toggles
    always_ff @(posedge wr_clk) begin
        if (write_clear) begin
            drop_toggle <= 1'b0;
            loss_toggle <= 1'b0;
        end else if (ew_link_up) begin
            drop_toggle <= drop_toggle ^ ew_block_drop;
            loss_toggle <= loss_toggle ^ ew_lock_loss;
        end
    end

    // Bring the write pointer and the event toggles over
    tap_sync #(
        .WIDTH(4)
    ) u_write_pointer_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (write_gray),
        .q    (write_gray_seen)
    );

    tap_sync #(
        .WIDTH(2)
    ) u_event_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    ({loss_toggle, drop_toggle}),
        .q    ({loss_seen, drop_seen})
    );

    // Pop whenever a word is visible
    assign pop = er_link_up && (read_gray != write_gray_seen);
    assign read_next = read_pointer + 4'd1;

    always_ff @(posedge rd_clk) begin
        if (read_clear) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (pop) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            er_valid <= 1'b0;
        end else begin
            er_valid <= pop;
        end
    end

    // Read the entry under the synchronized pointer
    always_ff @(posedge rd_clk) begin
        if (pop) begin
            er_data <= entry[read_pointer[2:0]];
        end
    end

    // Turn toggles back into pulses
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n || !er_link_up) begin
            drop_last <= 1'b0;
            loss_last <= 1'b0;
            er_block_drop <= 1'b0;
            er_lock_loss <= 1'b0;
        end else begin
            drop_last <= drop_seen;
            loss_last <= loss_seen;
            er_block_drop <= drop_seen ^ drop_last;
            er_lock_loss <= loss_seen ^ loss_last;
        end
    end

endmodule
