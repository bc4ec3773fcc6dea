// RS(255,239) key equation solver (RiBM)

module tap_rs_ribm #(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [15:0][7:0]    syndromes,
  input  logic [TAG_BITS-1:0] start_tag,
  output logic                ready,
  output logic                result_valid,
  input  logic                result_take,
  output logic [8:0][7:0]     locator,
  output logic [7:0][7:0]     evaluator,
  output logic [4:0]          locator_length,
  output logic [TAG_BITS-1:0] result_tag
);

  localparam int CELLS = 25;

  logic [CELLS-1:0][7:0] delta;
  logic [CELLS-1:0][7:0] theta;
  logic [CELLS-1:0][7:0] delta_next;
  logic [7:0]            gamma;
  logic signed [5:0]     order;
  logic                  swap;
  logic                  running;
  logic [3:0]            step;

  // update every cell from gamma and delta[0]
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    logic [7:0] upper;
    logic [7:0] scaled_upper;
    logic [7:0] scaled_theta;

    if (i < CELLS - 1) begin : g_inner
      assign upper = delta[i+1];
    end else begin : g_top
      assign upper = '0;
    end

    tap_gf_multiply u_upper (
      .multiplicand (upper),
      .multiplier   (gamma),
      .product      (scaled_upper)
    );

    tap_gf_multiply u_theta (
      .multiplicand (theta[i]),
      .multiplier   (delta[0]),
      .product      (scaled_theta)
    );

    assign delta_next[i] = scaled_upper ^ scaled_theta;
  end

  assign swap = (delta[0] != 8'h00) && !order[5];

  // load syndromes, then iterate 16 times
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= (i < 16) ? syndromes[i % 16] : '0;
        theta[i] <= (i < 16) ? syndromes[i % 16] : '0;
      end
      delta[CELLS-1] <= 8'h01;
      theta[CELLS-1] <= 8'h01;
      gamma <= 8'h01;
      order <= '0;
      result_tag <= start_tag;
    end else if (running) begin
      delta <= delta_next;
      if (swap) begin
        for (int i = 0; i < CELLS - 1; i++)
          theta[i] <= delta[i+1];
        theta[CELLS-1] <= '0;
        gamma <= delta[0];
        order <= -order - 6'sd1;
      end else begin
        order <= order + 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      result_valid <= 1'b0;
    end else if (running) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        running <= 1'b0;
        result_valid <= 1'b1;
      end
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  assign ready = !running && (!result_valid || result_take);

  // read the polynomials and the register length L = 8 - k/2
  for (genvar i = 0; i < 9; i++) begin : g_locator
    assign locator[i] = delta[8+i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_evaluator
    assign evaluator[i] = delta[i];
  end

  assign locator_length = 5'(6'sd8 - (order >>> 1));

endmodule
