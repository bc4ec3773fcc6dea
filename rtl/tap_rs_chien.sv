// RS(255,239) Chien search and Forney evaluation

module tap_rs_chien
  import tap_gf_pkg::*;
#(
  parameter int SYMBOLS  = 8,
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  output logic                ready,
  input  logic [8:0][7:0]     locator,
  input  logic [7:0][7:0]     evaluator,
  input  logic [4:0]          locator_length,
  input  logic [TAG_BITS-1:0] load_tag,
  output logic [7:0]          record_write,
  output logic [7:0][7:0]     record_position,
  output logic [7:0][7:0]     record_value,
  output logic                done,
  output logic                done_corrected,
  output logic [3:0]          done_symbols,
  output logic [TAG_BITS-1:0] result_tag
);

  // Block byte b is a root when the locator vanishes at alpha^b. The evaluator terms carry an
  // extra alpha^(16b), so the error value is evaluator / odd part with no further scaling.

  logic                  active;
  logic [8:0]            base;
  logic                  first;
  logic                  last;
  logic [8:0][7:0]       locator_term;
  logic [7:0][7:0]       evaluator_term;
  logic [8:0][7:0]       locator_step;
  logic [7:0][7:0]       evaluator_step;
  logic [4:0]            length;
  logic [TAG_BITS-1:0]   tag;

  logic [SYMBOLS-1:0][7:0] even_next;
  logic [SYMBOLS-1:0][7:0] odd_next;
  logic [SYMBOLS-1:0][7:0] value_next;

  logic                    valid_1;
  logic                    first_1;
  logic                    last_1;
  logic [8:0]              base_1;
  logic [4:0]              length_1;
  logic [TAG_BITS-1:0]     tag_1;
  logic [SYMBOLS-1:0][7:0] even_1;
  logic [SYMBOLS-1:0][7:0] odd_1;
  logic [SYMBOLS-1:0][7:0] value_1;

  logic                    valid_2;
  logic                    first_2;
  logic                    last_2;
  logic [7:0]              base_2;
  logic [4:0]              length_2;
  logic [TAG_BITS-1:0]     tag_2;
  logic [SYMBOLS-1:0]      root_2;
  logic [SYMBOLS-1:0][7:0] value_2;

  logic [3:0]              count;
  logic [3:0]              count_start;
  logic [SYMBOLS-1:0][3:0] prefix;
  logic [3:0]              roots;

  logic                    valid_3;
  logic                    last_3;
  logic [7:0]              base_3;
  logic [4:0]              length_3;
  logic [TAG_BITS-1:0]     tag_3;
  logic [SYMBOLS-1:0]      root_3;
  logic [3:0]              count_3;
  logic [SYMBOLS-1:0][3:0] prefix_3;
  logic [SYMBOLS-1:0][7:0] value_3;
  logic [SYMBOLS-1:0][7:0] inverse_3;
  logic [SYMBOLS-1:0][7:0] product_3;

  logic [7:0]              base_4;
  logic [SYMBOLS-1:0][7:0] slot_4;
  logic [SYMBOLS-1:0][7:0] error_4;
  logic [7:0]              lane_slot;

  // step the search registers by SYMBOLS positions
  assign first = (base == 9'd0);
  assign last = (base >= 9'(256 - SYMBOLS));
  assign ready = !active || last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (load)
      active <= 1'b1;
    else if (last)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base <= '0;
      locator_term <= locator;
      evaluator_term <= evaluator;
      length <= locator_length;
      tag <= load_tag;
    end else if (active) begin
      base <= base + 9'(SYMBOLS);
      locator_term <= locator_step;
      evaluator_term <= evaluator_step;
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_locator_step
    localparam logic [63:0] STEP = gf_columns(i * SYMBOLS);
    assign locator_step[i] = gf_apply(locator_term[i], STEP);
  end

  for (genvar i = 0; i < 8; i++) begin : g_evaluator_step
    localparam logic [63:0] STEP = gf_columns((i + 16) * SYMBOLS);
    assign evaluator_step[i] = gf_apply(evaluator_term[i], STEP);
  end

  // evaluate both polynomial halves and the evaluator at every lane
  for (genvar k = 0; k < SYMBOLS; k++) begin : g_lane
    logic [8:0][7:0] locator_lane;
    logic [7:0][7:0] evaluator_lane;

    for (genvar i = 0; i < 9; i++) begin : g_locator
      localparam logic [63:0] COLUMNS = gf_columns(i * k);
      assign locator_lane[i] = gf_apply(locator_term[i], COLUMNS);
    end

    for (genvar i = 0; i < 8; i++) begin : g_evaluator
      localparam logic [63:0] COLUMNS = gf_columns((i + 16) * k);
      assign evaluator_lane[i] = gf_apply(evaluator_term[i], COLUMNS);
    end

    assign even_next[k] = locator_lane[0] ^ locator_lane[2] ^ locator_lane[4] ^ locator_lane[6] ^ locator_lane[8];
    assign odd_next[k] = locator_lane[1] ^ locator_lane[3] ^ locator_lane[5] ^ locator_lane[7];
    assign value_next[k] = evaluator_lane[0] ^ evaluator_lane[1] ^ evaluator_lane[2] ^ evaluator_lane[3] ^
                           evaluator_lane[4] ^ evaluator_lane[5] ^ evaluator_lane[6] ^ evaluator_lane[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= active;
  end

  always_ff @(posedge clk) begin
    first_1 <= first;
    last_1 <= last;
    base_1 <= base;
    length_1 <= length;
    tag_1 <= tag;
    even_1 <= even_next;
    odd_1 <= odd_next;
    value_1 <= value_next;
  end

  // flag roots inside bytes 1..255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      root_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      for (int k = 0; k < SYMBOLS; k++)
        root_2[k] <= valid_1 && (even_1[k] == odd_1[k]) && (base_1 + 9'(k) != 9'd0) && (base_1 + 9'(k) <= 9'd255);
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    base_2 <= base_1[7:0];
    length_2 <= length_1;
    tag_2 <= tag_1;
    value_2 <= value_1;
  end

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_inverse
    tap_gf_inverse u_inverse (
      .clk     (clk),
      .value   (odd_1[k]),
      .inverse (inverse_3[k])
    );
  end

  // count roots ahead of each lane and in the block so far
  assign count_start = first_2 ? 4'd0 : count;

  always_comb begin
    roots = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      prefix[k] = roots;
      roots = roots + 4'(root_2[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2)
      count <= count_start + roots;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      root_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      root_3 <= root_2;
    end
  end

  always_ff @(posedge clk) begin
    last_3 <= last_2;
    base_3 <= base_2;
    length_3 <= length_2;
    tag_3 <= tag_2;
    count_3 <= count_start;
    prefix_3 <= prefix;
    value_3 <= value_2;
  end

  // divide the evaluator by the odd part
  for (genvar k = 0; k < SYMBOLS; k++) begin : g_forney
    tap_gf_multiply u_forney (
      .multiplicand (value_3[k]),
      .multiplier   (inverse_3[k]),
      .product      (product_3[k])
    );
  end

  // give each root the next free table entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      slot_4 <= '0;
    end else begin
      done <= valid_3 && last_3;
      for (int k = 0; k < SYMBOLS; k++)
        slot_4[k] <= root_3[k] ? 8'(9'h001 << (count_3 + prefix_3[k])) : 8'h00;
    end
  end

  // The block is corrected only when the root count equals the register length L.
  always_ff @(posedge clk) begin
    base_4 <= base_3;
    error_4 <= product_3;
    result_tag <= tag_3;
    if (valid_3 && last_3) begin
      done_corrected <= (5'(count) == length_3);
      done_symbols <= count;
    end
  end

  // gather the table writes
  always_comb begin
    record_write = '0;
    record_position = '0;
    record_value = '0;
    for (int k = 0; k < SYMBOLS; k++) begin
      lane_slot = slot_4[k];
      for (int j = 0; j < 8; j++) begin
        if (lane_slot[j]) begin
          record_write[j] = 1'b1;
          record_position[j] = record_position[j] | (base_4 + 8'(k));
          record_value[j] = record_value[j] | error_4[k];
        end
      end
    end
  end

endmodule
