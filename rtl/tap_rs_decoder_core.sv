// RS(255,239) decoder core

module tap_rs_decoder_core #(
  parameter  int WORD_SYMBOLS  = 8,
  parameter  int CHIEN_SYMBOLS = 8,
  parameter  int SLOT_BITS     = 2,
  parameter  int CLEAN_WAIT    = 0,
  localparam int WORD_BITS     = 8 * WORD_SYMBOLS,
  localparam int LANE_BITS     = WORD_SYMBOLS / 4 + 1,
  localparam int INDEX_BITS    = 8 - LANE_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [WORD_BITS-1:0]  in_data,
  input  logic                  in_sob,
  input  logic                  in_eob,
  input  logic [7:0]            in_count,

  output logic                  mem_write,
  output logic [SLOT_BITS-1:0]  mem_write_slot,
  output logic [INDEX_BITS-1:0] mem_write_word,
  output logic [WORD_BITS-1:0]  mem_write_data,
  output logic                  mem_read,
  output logic [SLOT_BITS-1:0]  mem_read_slot,
  output logic [INDEX_BITS-1:0] mem_read_word,
  input  logic [WORD_BITS-1:0]  mem_read_data,

  output logic                  out_valid,
  output logic [WORD_BITS-1:0]  out_data,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [1:0]            out_status,
  output logic [7:0]            out_count,

  output logic                  drop_block,
  output logic                  blk_done,
  output logic                  blk_corrected,
  output logic                  blk_uncorrectable,
  output logic [3:0]            sym_corrected
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int OUTPUT_WORDS = 240 / WORD_SYMBOLS;

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  logic                  word_valid;
  logic                  word_sob;
  logic                  word_eob;
  logic [WORD_BITS-1:0]  word_data;
  logic [7:0]            word_count;

  logic                  filling;
  logic [SLOT_BITS-1:0]  fill_slot;
  logic [INDEX_BITS-1:0] fill_word;
  logic [SLOT_BITS:0]    stored;
  logic [SLOT_BITS:0]    stored_next;
  logic                  slot_free;
  logic                  open_block;
  logic                  write;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [INDEX_BITS-1:0] write_word;
  logic                  commit;

  logic                  syndrome_done;
  logic [15:0][7:0]      syndromes;
  logic                  syndrome_zero;
  logic [SLOT_BITS-1:0]  syndrome_slot_1;
  logic [SLOT_BITS-1:0]  syndrome_slot;

  logic                  hold_valid;
  logic                  hold_load;
  logic [15:0][7:0]      hold_syndromes;
  logic [SLOT_BITS-1:0]  hold_slot;

  logic                  solver_start;
  logic                  solver_ready;
  logic                  solver_valid;
  logic [8:0][7:0]       locator;
  logic [7:0][7:0]       evaluator;
  logic [4:0]            locator_length;
  logic [SLOT_BITS-1:0]  solver_slot;

  logic                  search_load;
  logic                  search_ready;
  logic [7:0]            record_write;
  logic [7:0][7:0]       record_position;
  logic [7:0][7:0]       record_value;
  logic                  search_done;
  logic                  search_corrected;
  logic [3:0]            search_symbols;
  logic [SLOT_BITS-1:0]  search_slot;

  logic [SLOTS-1:0]           clean_ready;
  logic [SLOTS-1:0]           slot_ready;
  logic [SLOTS-1:0][1:0]      slot_status;
  logic [SLOTS-1:0][3:0]      slot_symbols;
  logic [SLOTS-1:0][7:0]      slot_count;
  logic [7:0]                 error_enable [SLOTS];
  logic [7:0]                 error_position [SLOTS][8];
  logic [7:0]                 error_value [SLOTS][8];
  logic [7:0]                 read_enable;
  logic [7:0]                 read_position [8];
  logic [7:0]                 read_value [8];

  logic                  reading;
  logic [SLOT_BITS-1:0]  out_slot;
  logic [INDEX_BITS-1:0] read_word;
  logic                  last_read;
  logic [SLOT_BITS-1:0]  next_slot;
  logic                  next_ready;
  logic [WORD_BITS-1:0]  read_mask;

  logic                  fix_valid;
  logic                  fix_first;
  logic [INDEX_BITS-1:0] fix_word;
  logic [1:0]            fix_status;
  logic [3:0]            fix_symbols;
  logic [7:0]            fix_count;
  logic [WORD_BITS-1:0]  fix_mask;

  // register the input word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sob <= 1'b0;
      word_eob <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_sob <= in_valid && in_sob;
      word_eob <= in_valid && in_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data <= in_data;
      word_count <= in_count;
    end
  end

  // take a slot at the first word, or drop the block
  // A start of block while a block is still filling restarts that slot and drops the cut block.
  assign open_block = word_sob && (filling || slot_free);
  assign write = word_valid && (word_sob ? (filling || slot_free) : filling);
  assign write_slot = (word_sob && !filling) ? out_slot + stored[SLOT_BITS-1:0] : fill_slot;
  assign write_word = word_sob ? '0 : fill_word;
  assign commit = write && word_eob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      drop_block <= 1'b0;
    end else begin
      if (write)
        filling <= !word_eob;
      drop_block <= word_sob && (filling || !slot_free);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fill_slot <= write_slot;
      fill_word <= write_word + 1'b1;
    end
  end

  assign mem_write = write;
  assign mem_write_slot = write_slot;
  assign mem_write_word = write_word;
  assign mem_write_data = word_data;

  // accumulate syndromes without the fill byte
  tap_rs_syndrome #(
    .SYMBOLS (WORD_SYMBOLS)
  ) u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (write),
    .in_first   (word_sob),
    .in_last    (word_eob),
    .in_symbols ({word_data[WORD_BITS-1:8], word_sob ? 8'h00 : word_data[7:0]}),
    .done       (syndrome_done),
    .syndromes  (syndromes),
    .zero       (syndrome_zero)
  );

  always_ff @(posedge clk) begin
    syndrome_slot_1 <= write_slot;
    syndrome_slot <= syndrome_slot_1;
  end

  // hold nonzero syndromes until the solver is free
  // One block at most waits here. With every slot taken by errored blocks, the oldest leaves the
  // search over 30 cycles before its last read frees a slot, so the solver is free first.
  assign hold_load = syndrome_done && !syndrome_zero;
  assign solver_start = hold_valid && solver_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (hold_load)
      hold_valid <= 1'b1;
    else if (solver_start)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_syndromes <= syndromes;
      hold_slot <= syndrome_slot;
    end
  end

  // solve the key equation
  tap_rs_ribm #(
    .TAG_BITS (SLOT_BITS)
  ) u_ribm (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (solver_start),
    .syndromes      (hold_syndromes),
    .start_tag      (hold_slot),
    .ready          (solver_ready),
    .result_valid   (solver_valid),
    .result_take    (search_load),
    .locator        (locator),
    .evaluator      (evaluator),
    .locator_length (locator_length),
    .result_tag     (solver_slot)
  );

  // search roots and error values
  assign search_load = solver_valid && search_ready;

  tap_rs_chien #(
    .SYMBOLS  (CHIEN_SYMBOLS),
    .TAG_BITS (SLOT_BITS)
  ) u_chien (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (search_load),
    .ready           (search_ready),
    .locator         (locator),
    .evaluator       (evaluator),
    .locator_length  (locator_length),
    .load_tag        (solver_slot),
    .record_write    (record_write),
    .record_position (record_position),
    .record_value    (record_value),
    .done            (search_done),
    .done_corrected  (search_corrected),
    .done_symbols    (search_symbols),
    .result_tag      (search_slot)
  );

  // A clean block is ready the cycle after its syndromes, or CLEAN_WAIT cycles later when that is set, so that
  // it leaves at the latency of a block that needs correction and has the solver and the search to itself.
  if (CLEAN_WAIT == 0) begin : g_clean_at_once
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign clean_ready[s] = syndrome_done && syndrome_zero && syndrome_slot == SLOT_BITS'(s);
    end
  end else begin : g_clean_wait
    localparam int WAIT_BITS = $clog2(CLEAN_WAIT);
    logic [SLOTS-1:0]     waiting;
    logic [WAIT_BITS-1:0] wait_count [SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign clean_ready[s] = waiting[s] && wait_count[s] == '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (syndrome_done && syndrome_zero && syndrome_slot == SLOT_BITS'(s))
            waiting[s] <= 1'b1;
          else if (clean_ready[s])
            waiting[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (syndrome_done && syndrome_zero && syndrome_slot == SLOT_BITS'(s))
          wait_count[s] <= WAIT_BITS'(CLEAN_WAIT - 1);
        else if (waiting[s])
          wait_count[s] <= wait_count[s] - 1'b1;
      end
    end
  end

  // keep the verdict and error table of every slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_block && write_slot == SLOT_BITS'(s))
          slot_ready[s] <= 1'b0;
        if (clean_ready[s])
          slot_ready[s] <= 1'b1;
        if (search_done && search_slot == SLOT_BITS'(s))
          slot_ready[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (open_block && write_slot == SLOT_BITS'(s))
        slot_count[s] <= word_count;
      if (syndrome_done && syndrome_zero && syndrome_slot == SLOT_BITS'(s)) begin
        slot_status[s] <= STATUS_CLEAN;
        slot_symbols[s] <= '0;
        error_enable[s] <= '0;
      end
      if (search_done && search_slot == SLOT_BITS'(s)) begin
        slot_status[s] <= search_corrected ? STATUS_CORRECTED : STATUS_UNCORRECTABLE;
        slot_symbols[s] <= search_symbols;
        error_enable[s] <= search_corrected ? 8'(9'h0FF >> (4'd8 - search_symbols)) : 8'h00;
      end
      for (int j = 0; j < 8; j++) begin
        if (record_write[j] && search_slot == SLOT_BITS'(s)) begin
          error_position[s][j] <= record_position[j];
          error_value[s][j] <= record_value[j];
        end
      end
    end
  end

  // read stored blocks in arrival order, each without gaps
  assign last_read = reading && (read_word == INDEX_BITS'(OUTPUT_WORDS - 1));
  assign next_slot = reading ? out_slot + 1'b1 : out_slot;
  assign next_ready = (stored > (SLOT_BITS + 1)'(reading)) && slot_ready[next_slot];

  assign stored_next = stored + (SLOT_BITS + 1)'(commit) - (SLOT_BITS + 1)'(last_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      out_slot <= '0;
      read_word <= '0;
      stored <= '0;
      slot_free <= 1'b1;
    end else begin
      if (!reading || last_read) begin
        reading <= next_ready;
        out_slot <= next_slot;
        read_word <= '0;
      end else begin
        read_word <= read_word + 1'b1;
      end
      stored <= stored_next;
      slot_free <= (stored_next != (SLOT_BITS + 1)'(SLOTS));
    end
  end

  assign mem_read = reading;
  assign mem_read_slot = out_slot;
  assign mem_read_word = read_word;

  // The read side keeps its own copy of the error table of the block being read. It is loaded from the next
  // slot whenever a read may begin, so the per-word compare reads local registers and the slot select feeds
  // only this load, not the mask. A slot's table is final once the slot is ready, and a read starts only then.
  always_ff @(posedge clk) begin
    if (!reading || last_read) begin
      read_enable <= error_enable[next_slot];
      for (int j = 0; j < 8; j++) begin
        read_position[j] <= error_position[next_slot][j];
        read_value[j] <= error_value[next_slot][j];
      end
    end
  end

  // build the correction mask of the word being read
  always_comb begin
    read_mask = '0;
    for (int j = 0; j < 8; j++) begin
      if (read_enable[j] && read_position[j][7:LANE_BITS] == read_word) begin
        for (int l = 0; l < WORD_SYMBOLS; l++)
          if (read_position[j][LANE_BITS-1:0] == LANE_BITS'(l))
            read_mask[8*l +: 8] = read_mask[8*l +: 8] | read_value[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fix_valid <= 1'b0;
    else
      fix_valid <= reading;
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      fix_first <= (read_word == '0);
      fix_word <= read_word;
      fix_status <= slot_status[out_slot];
      fix_symbols <= slot_symbols[out_slot];
      fix_count <= slot_count[out_slot];
      fix_mask <= read_mask;
    end
  end

  // correct and present the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      blk_done <= 1'b0;
      blk_corrected <= 1'b0;
      blk_uncorrectable <= 1'b0;
      sym_corrected <= '0;
    end else begin
      out_valid <= fix_valid;
      blk_done <= fix_valid && fix_first;
      blk_corrected <= fix_valid && fix_first && fix_status == STATUS_CORRECTED;
      blk_uncorrectable <= fix_valid && fix_first && fix_status == STATUS_UNCORRECTABLE;
      sym_corrected <= (fix_valid && fix_first && fix_status == STATUS_CORRECTED) ? fix_symbols : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fix_valid) begin
      out_data <= mem_read_data ^ fix_mask;
      out_index <= fix_word;
      out_status <= fix_status;
      out_count <= fix_count;
    end
  end

endmodule
