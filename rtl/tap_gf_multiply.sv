// GF(2^8) multiplier

module tap_gf_multiply
  import tap_gf_pkg::*;
(
  input  logic [7:0] multiplicand,
  input  logic [7:0] multiplier,
  output logic [7:0] product
);

  logic [7:0][7:0] shifted;

  // scale the multiplicand by alpha^0..alpha^7
  for (genvar i = 0; i < 8; i++) begin : g_shift
    localparam logic [63:0] COLUMNS = gf_columns(i);
    assign shifted[i] = gf_apply(multiplicand, COLUMNS);
  end

  // add the rows selected by the multiplier bits
  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++)
      if (multiplier[i])
        product = product ^ shifted[i];
  end

endmodule
