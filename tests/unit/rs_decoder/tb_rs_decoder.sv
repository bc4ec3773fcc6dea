// RS decoder unit testbench

module tb_rs_decoder #(
  parameter int FWD_RS_SYMBOLS = 8,
  parameter bit REVERSE        = 1'b0
);

  localparam int WORD_BITS = REVERSE ? 32 : 64;
  localparam int INDEX_BITS = REVERSE ? 6 : 5;
  localparam int OUTPUT_WORDS = REVERSE ? 60 : 30;
  localparam int STRIDE = OUTPUT_WORDS + 1;
  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_BLOCKS = 2048;
  localparam int SECTIONS = 16;

  logic                  clk;
  logic                  rst_n;
  logic                  in_valid;
  logic [WORD_BITS-1:0]  in_data;
  logic                  in_sob;
  logic                  in_eob;
  logic [7:0]            in_count;
  logic                  out_valid;
  logic [WORD_BITS-1:0]  out_data;
  logic [INDEX_BITS-1:0] out_index;
  logic [1:0]            out_status;
  logic [7:0]            out_count;
  logic                  drop_block;
  logic                  blk_done;
  logic                  blk_corrected;
  logic                  blk_uncorrectable;
  logic [3:0]            sym_corrected;
  logic                  hold_overrun;

  // stimulus line: [79:76] section, [75] end, [74] valid, [73] sob, [72] eob, [71:64] count, [63:0] data
  logic [79:0] stimulus [MAX_LINES];
  // expected header: [63] end, [19:16] section, [15] must drop, [14] may drop, [13:12] status,
  // [11:8] symbols, [7:0] count; then the output words
  logic [63:0] expected [MAX_BLOCKS * STRIDE];

  if (REVERSE) begin : g_rev
    tap_rs_decoder_rev u_dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .in_valid          (in_valid),
      .in_data           (in_data),
      .in_sob            (in_sob),
      .in_eob            (in_eob),
      .in_count          (in_count),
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
    assign hold_overrun = u_dut.u_core.hold_load && u_dut.u_core.hold_valid && !u_dut.u_core.solver_start;
  end else begin : g_fwd
    tap_rs_decoder_fwd #(
      .FWD_RS_SYMBOLS (FWD_RS_SYMBOLS)
    ) u_dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .in_valid          (in_valid),
      .in_data           (in_data),
      .in_sob            (in_sob),
      .in_eob            (in_eob),
      .in_count          (in_count),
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
    assign hold_overrun = u_dut.u_core.hold_load && u_dut.u_core.hold_valid && !u_dut.u_core.solver_start;
  end

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int unsigned cycle;
  int          line;
  bit          stimulus_done;
  int          passed;
  int          failed;
  int          drops;
  int          skipped;
  int          block;
  int          expect_word;
  bit          block_ok;
  int          errors_shown;
  int          last_out_cycle;
  int unsigned eob_cycle [256];
  int          section_blocks [SECTIONS];
  int          section_first [SECTIONS];
  int          section_last [SECTIONS];
  int          section_latency_min [SECTIONS];
  int          section_latency_max [SECTIONS];
  int          section_drops [SECTIONS];
  int          current_section;

  function automatic logic [63:0] header(input int index);
    return expected[index * STRIDE];
  endfunction

  task automatic report_error(input string text);
    block_ok = 1'b0;
    if (errors_shown < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      errors_shown++;
    end
  endtask

  // drive one stimulus line a cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || stimulus_done) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_eob <= 1'b0;
    end else if (stimulus[line][75]) begin
      stimulus_done <= 1'b1;
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_eob <= 1'b0;
    end else begin
      in_valid <= stimulus[line][74];
      in_sob <= stimulus[line][73];
      in_eob <= stimulus[line][72];
      in_count <= stimulus[line][71:64];
      in_data <= WORD_BITS'(stimulus[line][63:0]);
      if (stimulus[line][74] && stimulus[line][72])
        eob_cycle[stimulus[line][71:64]] <= cycle + 1;
      line <= line + 1;
    end
  end

  // check every output word against the expected block, between clock edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (drop_block)
        drops++;
      if (hold_overrun)
        report_error("syndrome hold overwritten");
      if ((blk_done || blk_corrected || blk_uncorrectable || sym_corrected != 0) && !(out_valid && out_index == 0))
        report_error("counter pulse outside a first word");
      if (out_valid) begin
        last_out_cycle = cycle;
        if (out_index == 0) begin
          if (expect_word != 0)
            report_error($sformatf("block %0d cut after %0d words", block, expect_word));
          while (!header(block)[63] && header(block)[7:0] != out_count && (header(block)[15] || header(block)[14])) begin
            skipped++;
            section_drops[header(block)[19:16]]++;
            block++;
          end
          block_ok = 1'b1;
          expect_word = 0;
          if (header(block)[63]) begin
            report_error($sformatf("unexpected block, count %0d", out_count));
          end else begin
            current_section = int'(header(block)[19:16]);
            if (header(block)[15])
              report_error($sformatf("block %0d must have been dropped", out_count));
            if (header(block)[7:0] != out_count)
              report_error($sformatf("count %0d, expected %0d", out_count, header(block)[7:0]));
            if (out_status != header(block)[13:12])
              report_error($sformatf("block %0d status %0d, expected %0d", out_count, out_status, header(block)[13:12]));
            if (!blk_done || blk_corrected != (header(block)[13:12] == 2'd1) || blk_uncorrectable != (header(block)[13:12] == 2'd2))
              report_error($sformatf("block %0d counter pulses wrong", out_count));
            if (sym_corrected != (header(block)[13:12] == 2'd1 ? header(block)[11:8] : 4'd0))
              report_error($sformatf("block %0d corrected %0d symbols, expected %0d", out_count, sym_corrected, header(block)[11:8]));
            if (section_blocks[current_section] == 0)
              section_first[current_section] = cycle;
            section_last[current_section] = cycle;
            section_blocks[current_section]++;
            if (cycle - eob_cycle[out_count] < section_latency_min[current_section])
              section_latency_min[current_section] = cycle - eob_cycle[out_count];
            if (cycle - eob_cycle[out_count] > section_latency_max[current_section])
              section_latency_max[current_section] = cycle - eob_cycle[out_count];
          end
        end
        if (!header(block)[63]) begin
          if (int'(out_index) != expect_word)
            report_error($sformatf("block %0d index %0d, expected %0d", out_count, out_index, expect_word));
          if (out_status != header(block)[13:12] || out_count != header(block)[7:0])
            report_error($sformatf("block %0d status or count changed within the block", out_count));
          if (out_data != WORD_BITS'(expected[block * STRIDE + 1 + expect_word]))
            report_error($sformatf("block %0d word %0d: %h, expected %h", out_count, expect_word, out_data,
                                   WORD_BITS'(expected[block * STRIDE + 1 + expect_word])));
          expect_word++;
          if (expect_word == OUTPUT_WORDS) begin
            if (block_ok)
              passed++;
            else
              failed++;
            if ((passed + failed) % 50 == 0)
              $display("progress: %0d blocks checked, %0d failed", passed + failed, failed);
            block++;
            expect_word = 0;
          end
        end
      end else if (expect_word != 0) begin
        report_error($sformatf("block %0d words not consecutive", block));
        expect_word = 0;
      end
    end
  end

  initial begin
    string stimulus_file;
    string expected_file;
    int missing;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("ERROR: +stimulus= and +expected= are required");
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int s = 0; s < SECTIONS; s++) begin
      section_latency_min[s] = 1 << 30;
      section_latency_max[s] = 0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $display("running %s decoder, %0d symbols a cycle in the search", REVERSE ? "reverse" : "forward",
             REVERSE ? 4 : FWD_RS_SYMBOLS);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (stimulus_done);
    while (cycle - last_out_cycle < 2000)
      @(negedge clk);

    // account for blocks never seen
    missing = 0;
    while (!header(block)[63]) begin
      if (header(block)[15] || header(block)[14]) begin
        skipped++;
        section_drops[header(block)[19:16]]++;
      end else begin
        missing++;
        $display("ERROR: block %0d never left the decoder", header(block)[7:0]);
      end
      block++;
    end
    failed += missing;
    if (drops != skipped) begin
      $display("ERROR: %0d drop pulses, %0d blocks dropped", drops, skipped);
      failed++;
    end

    for (int s = 0; s < SECTIONS; s++) begin
      if (section_blocks[s] > 1)
        $display("section %0d: %0d blocks, %0d dropped, %.2f cycles a block, latency %0d to %0d cycles",
                 s, section_blocks[s], section_drops[s],
                 real'(section_last[s] - section_first[s]) / real'(section_blocks[s] - 1),
                 section_latency_min[s], section_latency_max[s]);
      else if (section_blocks[s] == 1)
        $display("section %0d: 1 block, %0d dropped, latency %0d cycles", s, section_drops[s], section_latency_min[s]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "decoder test failed");
    $finish;
  end

endmodule
