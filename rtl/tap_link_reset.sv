// Crossing reset handshake
module tap_link_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic peer_request,
    input  logic peer_acknowledge,
    output logic request,
    output logic acknowledge,
    output logic peer_reset,
    output logic link_up,
    output logic link_clear
);

    logic peer_acknowledge_seen;

    // Synchronize the other end's flags
    tap_sync #(
        .WIDTH(2)
    ) u_peer_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({peer_acknowledge, peer_request}),
        .q    ({peer_acknowledge_seen, peer_reset})
    );

    // Request from reset until the other end acknowledges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b1;
        end else if (peer_acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // Acknowledge the other end's request
    // Held high through our own reset, so that the other end never reads a dropped acknowledge as the end of
    // its handshake while our request is still on its way.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b1;
        end else begin
            acknowledge <= peer_reset;
        end
    end

    // Come up once all four flags are low
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_up <= 1'b0;
        end else begin
            link_up <= !request && !acknowledge && !peer_reset && !peer_acknowledge_seen;
        end
    end

    // Clear what the other end can see only while both ends are down
    // The own reset alone must not clear it, because the other end may still be up and would read the jump.
    assign link_clear = !link_up && (peer_reset || peer_acknowledge_seen);

endmodule
