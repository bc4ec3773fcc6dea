// Self-synchronous descrambler
module tap_descrambler #(
    parameter int W = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [W-1:0] in_data,
    input  logic         in_sob,
    input  logic         in_eob,
    input  logic [7:0]   in_count,
    output logic         out_valid,
    output logic [W-1:0] out_data,
    output logic         out_sob,
    output logic         out_eob,
    output logic [7:0]  out_count
);

    logic [57:0]    history;
    logic [W+57:0]  stream;
    logic [W-1:0]   descrambled;

    // Line up the last 58 received bits ahead of this word, oldest in bit 0
    assign stream = {in_data, history};

    // Undo x^58 + x^39 + 1 from the received bits alone
    always_comb begin
        for (int bit_index = 0; bit_index < W; bit_index++) begin
            descrambled[bit_index] = stream[bit_index + 58] ^ stream[bit_index + 19] ^ stream[bit_index];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history <= 58'd0;
            out_valid <= 1'b0;
            out_sob <= 1'b0;
            out_eob <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_sob <= in_valid && in_sob;
            out_eob <= in_valid && in_eob;
            if (in_valid) begin
                history <= stream[W+57:W];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            out_data <= descrambled;
            out_count <= in_count;
        end
    end

endmodule
