// Event counter bank
module tap_counter_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] clear,
    input  logic [3:0]  select,
    output logic [31:0] value,
    input  logic        fwd_block_done,
    input  logic        fwd_block_corrected,
    input  logic        fwd_block_uncorrectable,
    input  logic [3:0]  fwd_symbols_corrected,
    input  logic        rev_block_done,
    input  logic        rev_block_corrected,
    input  logic        rev_block_uncorrectable,
    input  logic        header_error,
    input  logic        stale,
    input  logic        dropped,
    input  logic [8:0]  missing,
    input  logic        inferred,
    input  logic        retransmission,
    input  logic [6:0]  block_drop,
    input  logic        rev_frame_dropped,
    input  logic [2:0]  lock_loss
);

    // Register positions of the counters that take one pulse
    localparam logic [47:0] SINGLE_INDEX = {4'd14, 4'd12, 4'd11, 4'd9, 4'd8, 4'd7, 4'd6, 4'd5, 4'd4, 4'd2, 4'd1, 4'd0};

    logic [11:0] single_event;
    logic [3:0]  symbols_held;
    logic [8:0]  missing_held;
    logic [2:0]  block_drop_sum;
    logic [1:0]  lock_loss_sum;
    logic [31:0] count [0:15];

    // Register the pulses and add up the multi-source ones
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            single_event <= 12'd0;
            symbols_held <= 4'd0;
            missing_held <= 9'd0;
            block_drop_sum <= 3'd0;
            lock_loss_sum <= 2'd0;
        end else begin
            single_event <= {rev_frame_dropped, retransmission, inferred, dropped, stale, header_error,
                             rev_block_uncorrectable, rev_block_corrected, rev_block_done,
                             fwd_block_uncorrectable, fwd_block_corrected, fwd_block_done};
            symbols_held <= fwd_symbols_corrected;
            missing_held <= missing;
            block_drop_sum <= 3'(block_drop[0]) + 3'(block_drop[1]) + 3'(block_drop[2]) + 3'(block_drop[3])
                            + 3'(block_drop[4]) + 3'(block_drop[5]) + 3'(block_drop[6]);
            lock_loss_sum <= 2'(lock_loss[0]) + 2'(lock_loss[1]) + 2'(lock_loss[2]);
        end
    end

    // Count in register order
    for (genvar index = 0; index < 12; index++) begin : g_single
        tap_counter #(
            .INCREMENT_WIDTH(1)
        ) u_counter (
            .clk      (clk),
            .rst_n    (rst_n),
            .clear    (clear[SINGLE_INDEX[4*index +: 4]]),
            .increment(single_event[index]),
            .value    (count[SINGLE_INDEX[4*index +: 4]])
        );
    end

    tap_counter #(
        .INCREMENT_WIDTH(4)
    ) u_symbols_counter (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear[3]),
        .increment(symbols_held),
        .value    (count[3])
    );

    tap_counter #(
        .INCREMENT_WIDTH(9)
    ) u_missing_counter (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear[10]),
        .increment(missing_held),
        .value    (count[10])
    );

    tap_counter #(
        .INCREMENT_WIDTH(3)
    ) u_block_drop_counter (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear[13]),
        .increment(block_drop_sum),
        .value    (count[13])
    );

    tap_counter #(
        .INCREMENT_WIDTH(2)
    ) u_lock_loss_counter (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear[15]),
        .increment(lock_loss_sum),
        .value    (count[15])
    );

    // Select one counter for a snapshot
    assign value = count[select];

endmodule
