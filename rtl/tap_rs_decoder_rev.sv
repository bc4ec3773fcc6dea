// Reverse RS(255,239) decoder

module tap_rs_decoder_rev (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_sob,
  input  logic        in_eob,
  input  logic [7:0]  in_count,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [5:0]  out_index,
  output logic [1:0]  out_status,
  output logic [7:0]  out_count,

  output logic        drop_block,
  output logic        blk_done,
  output logic        blk_corrected,
  output logic        blk_uncorrectable,
  output logic [3:0]  sym_corrected
);

  logic        mem_write;
  logic [0:0]  mem_write_slot;
  logic [5:0]  mem_write_word;
  logic [31:0] mem_write_data;
  logic        mem_read;
  logic [0:0]  mem_read_slot;
  logic [5:0]  mem_read_word;
  logic [31:0] mem_read_data;
  logic [63:0] entry_data;
  logic        fetched;
  logic [31:0] upper_word;

  // A clean block waits out the solver and the search of a corrected one (86 cycles), so every block leaves
  // at one latency, at least the forward decoder's longest at any FWD_RS_SYMBOLS from 4 to 8, and a verdict
  // never overtakes the forward copy that it answers.
  tap_rs_decoder_core #(
    .WORD_SYMBOLS  (4),
    .CHIEN_SYMBOLS (4),
    .SLOT_BITS     (1),
    .CLEAN_WAIT    (86)
  ) u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_sob            (in_sob),
    .in_eob            (in_eob),
    .in_count          (in_count),
    .mem_write         (mem_write),
    .mem_write_slot    (mem_write_slot),
    .mem_write_word    (mem_write_word),
    .mem_write_data    (mem_write_data),
    .mem_read          (mem_read),
    .mem_read_slot     (mem_read_slot),
    .mem_read_word     (mem_read_word),
    .mem_read_data     (mem_read_data),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_index         (out_index),
    .out_status        (out_status),
    .out_count         (out_count),
    .drop_block        (drop_block),
    .blk_done          (blk_done),
    .blk_corrected     (blk_corrected),
    .blk_uncorrectable (blk_uncorrectable),
    .sym_corrected     (sym_corrected)
  );

  // two words an entry, written through the bit mask
  tap_regfile_64x64 u_delay (
    .clk   (clk),
    .we    (mem_write),
    .waddr ({mem_write_slot, mem_write_word[5:1]}),
    .wdata ({mem_write_data, mem_write_data}),
    .wmask (mem_write_word[0] ? {32'hFFFF_FFFF, 32'h0000_0000} : {32'h0000_0000, 32'hFFFF_FFFF}),
    .re    (mem_read && !mem_read_word[0]),
    .raddr ({mem_read_slot, mem_read_word[5:1]}),
    .rdata (entry_data)
  );

  // fetch each entry once and keep its odd word for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetched <= 1'b0;
    else
      fetched <= mem_read && !mem_read_word[0];
  end

  always_ff @(posedge clk) begin
    if (fetched)
      upper_word <= entry_data[63:32];
  end

  assign mem_read_data = fetched ? entry_data[31:0] : upper_word;

endmodule
