// GF(2^8) constants and helpers

package tap_gf_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // list alpha^e for e = 0..254
  function automatic logic [254:0][7:0] power_table();
    logic [254:0][7:0] powers;
    logic [8:0] element;
    element = 9'h001;
    for (int e = 0; e < 255; e++) begin
      powers[e] = element[7:0];
      element = {element[7:0], 1'b0};
      if (element[8])
        element = element ^ FIELD_POLYNOMIAL;
    end
    return powers;
  endfunction

  localparam logic [254:0][7:0] ALPHA_POWER = power_table();

  // multiply by the constant alpha^exponent
  function automatic logic [7:0] gf_scale(input logic [7:0] value, input int exponent);
    logic [7:0] product;
    product = '0;
    for (int j = 0; j < 8; j++)
      if (value[j])
        product = product ^ ALPHA_POWER[(exponent + j) % 255];
    return product;
  endfunction

endpackage
