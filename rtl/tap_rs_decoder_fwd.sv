// Forward RS(255,239) decoder

module tap_rs_decoder_fwd #(
  parameter int FWD_RS_SYMBOLS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sob,
  input  logic        in_eob,
  input  logic [7:0]  in_count,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [4:0]  out_index,
  output logic [1:0]  out_status,
  output logic [7:0]  out_count,

  output logic        drop_block,
  output logic        blk_done,
  output logic        blk_corrected,
  output logic        blk_uncorrectable,
  output logic [3:0]  sym_corrected
);

  logic        mem_write;
  logic [1:0]  mem_write_slot;
  logic [4:0]  mem_write_word;
  logic [63:0] mem_write_data;
  logic        mem_read;
  logic [1:0]  mem_read_slot;
  logic [4:0]  mem_read_word;
  logic [63:0] mem_read_data;

  tap_rs_decoder_core #(
    .WORD_SYMBOLS  (8),
    .CHIEN_SYMBOLS (FWD_RS_SYMBOLS),
    .SLOT_BITS     (2)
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

  // one word an entry, four codeword slots
  tap_regfile_128x64 u_delay (
    .clk   (clk),
    .we    (mem_write),
    .waddr ({mem_write_slot, mem_write_word}),
    .wdata (mem_write_data),
    .wmask ({64{1'b1}}),
    .re    (mem_read),
    .raddr ({mem_read_slot, mem_read_word}),
    .rdata (mem_read_data)
  );

endmodule
