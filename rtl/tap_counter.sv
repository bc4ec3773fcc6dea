// Saturating event counter
module tap_counter #(
    parameter int INCREMENT_WIDTH = 1
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clear,
    input  logic [INCREMENT_WIDTH-1:0] increment,
    output logic [31:0]                value
);

    logic [31:0] base;
    logic [32:0] sum;

    // Clear first, so that an event in the clearing cycle is kept
    assign base = clear ? 32'd0 : value;
    assign sum = {1'b0, base} + 33'(increment);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            value <= 32'd0;
        end else if (sum[32]) begin
            value <= 32'hFFFF_FFFF;
        end else begin
            value <= sum[31:0];
        end
    end

endmodule
