// Record valid without reset
module xprop_unreset (
    input  logic cclk,
    input  logic cclk_rst_n,
    input  logic rec_ready,
    output logic rec_valid,
    output logic reg_ack
);

    logic pending;

    // Toggle with ready; nothing ever gives it a known value
    always_ff @(posedge cclk) begin
        pending <= pending ^ rec_ready;
    end

    assign rec_valid = pending;

    always_ff @(posedge cclk) begin
        if (!cclk_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= 1'b1;
        end
    end

endmodule
