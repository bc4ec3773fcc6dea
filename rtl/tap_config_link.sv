// Configuration toggle handshake
module tap_config_link #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_send,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_ready,
    output logic             src_link_up,
    output logic             src_peer_reset,
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_load
);

    logic             source_request;
    logic             source_acknowledge;
    logic             destination_request;
    logic             destination_acknowledge;
    logic             destination_link_up;
    logic             source_clear;
    logic             destination_clear;
    logic             request_toggle;
    logic [WIDTH-1:0] request_data;
    logic             busy;
    logic             acknowledge_seen;
    logic             request_seen;
    logic             acknowledge_toggle;
    logic             capture;

    // Reset handshake, source end
    tap_link_reset u_source_link (
        .clk             (src_clk),
        .rst_n           (src_rst_n),
        .peer_request    (destination_request),
        .peer_acknowledge(destination_acknowledge),
        .request         (source_request),
        .acknowledge     (source_acknowledge),
        .peer_reset      (src_peer_reset),
        .link_up         (src_link_up),
        .link_clear      (source_clear)
    );

    // Reset handshake, destination end
    tap_link_reset u_destination_link (
        .clk             (dst_clk),
        .rst_n           (dst_rst_n),
        .peer_request    (source_request),
        .peer_acknowledge(source_acknowledge),
        .request         (destination_request),
        .acknowledge     (destination_acknowledge),
        .peer_reset      (),
        .link_up         (destination_link_up),
        .link_clear      (destination_clear)
    );

    // Hold the value and flip the request
    assign src_ready = src_link_up && !busy;

    always_ff @(posedge src_clk) begin
        if (source_clear) begin
            request_toggle <= 1'b0;
        end else if (src_send && src_ready) begin
            request_toggle <= !request_toggle;
        end
    end

    always_ff @(posedge src_clk) begin
        if (!src_rst_n || !src_link_up) begin
            busy <= 1'b0;
        end else if (src_send && !busy) begin
            busy <= 1'b1;
        end else if (acknowledge_seen == request_toggle) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge src_clk) begin
        if (src_send && src_ready) begin
            request_data <= src_data;
        end
    end

    tap_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk  (src_clk),
        .rst_n(src_rst_n),
        .d    (acknowledge_toggle),
        .q    (acknowledge_seen)
    );

    // Take the held value when the request flips, and answer with the same toggle
    tap_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk  (dst_clk),
        .rst_n(dst_rst_n),
        .d    (request_toggle),
        .q    (request_seen)
    );

    assign capture = destination_link_up && (request_seen != acknowledge_toggle);

    always_ff @(posedge dst_clk) begin
        if (destination_clear) begin
            acknowledge_toggle <= 1'b0;
        end else if (capture) begin
            acknowledge_toggle <= request_seen;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_load <= 1'b0;
        end else begin
            dst_load <= capture;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_data <= RESET_VALUE;
        end else if (capture) begin
            dst_data <= request_data;
        end
    end

endmodule
