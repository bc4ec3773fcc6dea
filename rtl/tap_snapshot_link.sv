// Counter snapshot handshake
module tap_snapshot_link #(
    parameter int REQUEST_WIDTH  = 4,
    parameter int RESPONSE_WIDTH = 32
) (
    input  logic                      src_clk,
    input  logic                      src_rst_n,
    input  logic                      src_start,
    input  logic [REQUEST_WIDTH-1:0]  src_request,
    output logic                      src_ready,
    output logic                      src_done,
    output logic [RESPONSE_WIDTH-1:0] src_response,
    output logic                      src_link_up,
    output logic                      src_peer_reset,
    input  logic                      dst_clk,
    input  logic                      dst_rst_n,
    output logic [REQUEST_WIDTH-1:0]  dst_request,
    input  logic [RESPONSE_WIDTH-1:0] dst_response
);

    logic                     source_request;
    logic                     source_acknowledge;
    logic                     destination_request;
    logic                     destination_acknowledge;
    logic                     destination_link_up;
    logic                     source_clear;
    logic                     destination_clear;
    logic                     request_toggle;
    logic [REQUEST_WIDTH-1:0] request_data;
    logic                     busy;
    logic                     acknowledge_seen;
    logic                     request_seen;
    logic                     capture_toggle;
    logic                     acknowledge_toggle;
    logic [RESPONSE_WIDTH-1:0] response_held;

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

    // Hold the request and flip the toggle
    assign src_ready = src_link_up && !busy;
    assign src_done = busy && (acknowledge_seen == request_toggle);

    always_ff @(posedge src_clk) begin
        if (source_clear) begin
            request_toggle <= 1'b0;
        end else if (src_start && src_ready) begin
            request_toggle <= !request_toggle;
        end
    end

    always_ff @(posedge src_clk) begin
        if (!src_rst_n || !src_link_up) begin
            busy <= 1'b0;
        end else if (src_start && !busy) begin
            busy <= 1'b1;
        end else if (src_done) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge src_clk) begin
        if (src_start && src_ready) begin
            request_data <= src_request;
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

    // Take the request, then sample the response a cycle later and answer
    tap_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk  (dst_clk),
        .rst_n(dst_rst_n),
        .d    (request_toggle),
        .q    (request_seen)
    );

    always_ff @(posedge dst_clk) begin
        if (destination_clear) begin
            capture_toggle <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else if (destination_link_up) begin
            capture_toggle <= request_seen;
            acknowledge_toggle <= capture_toggle;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (destination_link_up && request_seen != capture_toggle) begin
            dst_request <= request_data;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (capture_toggle != acknowledge_toggle) begin
            response_held <= dst_response;
        end
    end

    assign src_response = response_held;

endmodule
