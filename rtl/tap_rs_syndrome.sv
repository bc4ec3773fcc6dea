// RS(255,239) syndrome accumulator

module tap_rs_syndrome
  import tap_gf_pkg::*;
#(
  parameter int SYMBOLS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [8*SYMBOLS-1:0] in_symbols,
  output logic                 done,
  output logic [15:0][7:0]     syndromes,
  output logic                 zero
);

  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic [15:0][7:0] feedback;
  logic [15:0][7:0] term_next;
  logic [15:0][7:0] term;

  // fold one word into a term per syndrome
  // Symbol k of the word carries the higher power, so it is scaled by alpha^(j*(SYMBOLS-1-k)).
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    logic [SYMBOLS-1:0][7:0] scaled;
    logic [7:0]              sum;

    for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
      localparam logic [63:0] COLUMNS = gf_columns(j * (SYMBOLS - 1 - k));
      assign scaled[k] = gf_apply(in_symbols[8*k +: 8], COLUMNS);
    end

    always_comb begin
      sum = '0;
      for (int k = 0; k < SYMBOLS; k++)
        sum = sum ^ scaled[k];
    end

    assign term_next[j] = sum;

    localparam logic [63:0] STEP = gf_columns(j * SYMBOLS);
    assign feedback[j] = gf_apply(syndromes[j], STEP);
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      term <= term_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= in_valid;
      term_first <= in_first;
      term_last <= in_last;
    end
  end

  // accumulate by Horner steps of SYMBOLS powers
  always_ff @(posedge clk) begin
    if (term_valid) begin
      for (int j = 0; j < 16; j++) begin
        if (term_first)
          syndromes[j] <= term[j];
        else
          syndromes[j] <= feedback[j] ^ term[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= term_valid & term_last;
  end

  assign zero = ~|syndromes;

endmodule
