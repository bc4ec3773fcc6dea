// GF(2^8) inverse, two-stage pipeline

module tap_gf_inverse (
  input  logic       clk,
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The inverse is taken in the tower field GF((2^4)^2) with nibble polynomial x^4+x+1 and
  // y^2+y+12. The two basis changes map 0x11D to the tower field and back. Zero maps to zero.
  localparam logic [63:0] TO_TOWER = 64'h1A4D_CE35_2A45_2001;
  localparam logic [63:0] FROM_TOWER = 64'h2F9C_028A_4499_4E01;
  localparam logic [63:0] NIBBLE_INVERSE = 64'h834A_5C2F_67BD_E910;

  function automatic logic [7:0] change_basis(input logic [7:0] element, input logic [63:0] columns);
    logic [7:0] mapped;
    mapped = '0;
    for (int j = 0; j < 8; j++)
      if (element[j])
        mapped = mapped ^ columns[8*j +: 8];
    return mapped;
  endfunction

  function automatic logic [3:0] nibble_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] wide;
    wide = '0;
    for (int i = 0; i < 4; i++)
      if (b[i])
        wide = wide ^ (7'(a) << i);
    for (int i = 6; i >= 4; i--)
      if (wide[i])
        wide = wide ^ (7'h13 << (i - 4));
    return wide[3:0];
  endfunction

  // multiply a nibble square by 12
  function automatic logic [3:0] scaled_square(input logic [3:0] a);
    logic [3:0] result;
    result = '0;
    if (a[0])
      result = result ^ 4'hC;
    if (a[1])
      result = result ^ 4'h5;
    if (a[2])
      result = result ^ 4'h7;
    if (a[3])
      result = result ^ 4'hF;
    return result;
  endfunction

  logic [7:0] tower;
  logic [3:0] high_q;
  logic [3:0] low_q;
  logic [3:0] norm_q;
  logic [3:0] norm_inverse;
  logic [7:0] tower_inverse;

  // map and form the norm
  assign tower = change_basis(value, TO_TOWER);

  always_ff @(posedge clk) begin
    high_q <= tower[7:4];
    low_q <= tower[3:0];
    norm_q <= scaled_square(tower[7:4]) ^ nibble_multiply(tower[7:4], tower[3:0]) ^ nibble_multiply(tower[3:0], tower[3:0]);
  end

  // invert the norm and map back
  assign norm_inverse = NIBBLE_INVERSE[4*norm_q +: 4];
  assign tower_inverse = {nibble_multiply(high_q, norm_inverse), nibble_multiply(high_q ^ low_q, norm_inverse)};

  always_ff @(posedge clk) begin
    inverse <= change_basis(tower_inverse, FROM_TOWER);
  end

endmodule
