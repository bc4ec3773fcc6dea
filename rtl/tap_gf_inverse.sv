// GF(2^8) inverse, two-stage pipeline

// The inverse is taken in the tower field GF((2^4)^2) with nibble polynomial x^4+x+1 and
// y^2+y+12. The two basis changes map 0x11D to the tower field and back. Zero maps to zero.
module tap_gf_inverse (
  input  logic       clk,
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [7:0][7:0] TO_TOWER   = {8'h1A, 8'h4D, 8'hCE, 8'h35, 8'h2A, 8'h45, 8'h20, 8'h01};
  localparam logic [7:0][7:0] FROM_TOWER = {8'h2F, 8'h9C, 8'h02, 8'h8A, 8'h44, 8'h99, 8'h4E, 8'h01};
  localparam logic [15:0][3:0] NIBBLE_INVERSE = {
    4'h8, 4'h3, 4'h4, 4'hA, 4'h5, 4'hC, 4'h2, 4'hF,
    4'h6, 4'h7, 4'hB, 4'hD, 4'hE, 4'h9, 4'h1, 4'h0
  };

  function automatic logic [7:0] change_basis(input logic [7:0] element, input logic [7:0][7:0] columns);
    logic [7:0] mapped;
    mapped = '0;
    for (int j = 0; j < 8; j++)
      if (element[j])
        mapped = mapped ^ columns[j];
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
  assign norm_inverse = NIBBLE_INVERSE[norm_q];
  assign tower_inverse = {nibble_multiply(high_q, norm_inverse), nibble_multiply(high_q ^ low_q, norm_inverse)};

  always_ff @(posedge clk) begin
    inverse <= change_basis(tower_inverse, FROM_TOWER);
  end

endmodule
