// Reverse lane block framer
module tap_rev_framer #(
    parameter int BLOCK_WORDS = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        er_link_up,
    input  logic        er_valid,
    input  logic [32:0] er_data,
    output logic        fr_valid,
    output logic [31:0] fr_data,
    output logic        fr_sob,
    output logic        fr_eob,
    output logic [7:0]  fr_count,
    output logic        fr_block_drop
);

    logic       in_block;
    logic [5:0] word_index;
    logic       marker;
    logic       word;

    assign marker = er_valid && er_data[32];
    assign word = er_valid && !er_data[32] && in_block;

    // Open a block at its marker and close it after the last word
    // Words outside a block belong to a block that was cut, and are dropped.
    always_ff @(posedge clk) begin
        if (!rst_n || !er_link_up) begin
            in_block <= 1'b0;
            word_index <= 6'd0;
            fr_count <= 8'd0;
            fr_valid <= 1'b0;
            fr_sob <= 1'b0;
            fr_eob <= 1'b0;
            fr_block_drop <= 1'b0;
        end else begin
            fr_valid <= word;
            fr_sob <= word && word_index == 6'd0;
            fr_eob <= word && word_index == 6'(BLOCK_WORDS - 1);
            fr_block_drop <= marker && in_block;
            if (marker) begin
                in_block <= 1'b1;
                word_index <= 6'd0;
                fr_count <= er_data[7:0];
            end else if (word) begin
                in_block <= word_index != 6'(BLOCK_WORDS - 1);
                word_index <= word_index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word) begin
            fr_data <= er_data[31:0];
        end
    end

endmodule
