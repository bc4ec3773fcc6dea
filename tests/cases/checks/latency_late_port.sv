// Record port two cycles late
module dendera_tap (
    input  logic        fck0,
    input  logic [31:0] fwd0_data,
    input  logic        fck0_rst_n,
    input  logic        fck1,
    input  logic [31:0] fwd1_data,
    input  logic        fck1_rst_n,
    input  logic        rck,
    input  logic [31:0] rev_data,
    input  logic        rck_rst_n,
    input  logic        cclk,
    input  logic        cclk_rst_n,
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec_data,
    output logic [15:0] rec_tag,
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        test_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    logic        design_valid;
    logic        design_ready;
    logic [63:0] design_data;
    logic [15:0] design_tag;
    logic [1:0]  stage_valid;
    logic [63:0] stage_data [2];
    logic [15:0] stage_tag [2];

    dendera_tap_inner u_design (
        .rec_valid(design_valid),
        .rec_ready(design_ready),
        .rec_data(design_data),
        .rec_tag(design_tag),
        .*
    );

    // Move both stages together whenever the port takes a beat or the last stage is empty
    assign design_ready = rec_ready || !stage_valid[1];

    always_ff @(posedge cclk) begin
        if (!cclk_rst_n) begin
            stage_valid <= 2'b00;
        end else if (design_ready) begin
            stage_valid <= {stage_valid[0], design_valid};
        end
    end

    always_ff @(posedge cclk) begin
        if (design_ready) begin
            stage_data[0] <= design_data;
            stage_tag[0] <= design_tag;
            stage_data[1] <= stage_data[0];
            stage_tag[1] <= stage_tag[0];
        end
    end

    assign rec_valid = stage_valid[1];
    assign rec_data = stage_data[1];
    assign rec_tag = stage_tag[1];

endmodule
