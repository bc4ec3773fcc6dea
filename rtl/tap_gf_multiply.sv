// GF(2^8) multiplier

module tap_gf_multiply
  import tap_gf_pkg::*;
(
  input  logic [7:0] multiplicand,
  input  logic [7:0] multiplier,
  output logic [7:0] product
);

  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++)
      if (multiplier[i])
        product = product ^ gf_scale(multiplicand, i);
  end

endmodule
