// GF(2^8) constants and helpers

package tap_gf_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // list alpha^exponent for every input bit of a constant multiplier
  function automatic logic [63:0] gf_columns(input int exponent);
    logic [63:0] columns;
    logic [8:0] element;
    element = 9'h001;
    for (int e = 0; e < exponent % 255; e++) begin
      element = {element[7:0], 1'b0};
      if (element[8])
        element = element ^ FIELD_POLYNOMIAL;
    end
    for (int j = 0; j < 8; j++) begin
      columns[8*j +: 8] = element[7:0];
      element = {element[7:0], 1'b0};
      if (element[8])
        element = element ^ FIELD_POLYNOMIAL;
    end
    return columns;
  endfunction

  // multiply by a constant given as its columns
  function automatic logic [7:0] gf_apply(input logic [7:0] value, input logic [63:0] columns);
    logic [7:0] product;
    product = '0;
    for (int j = 0; j < 8; j++)
      if (value[j])
        product = product ^ columns[8*j +: 8];
    return product;
  endfunction

endpackage
