// Forward lane deskew
module tap_deskew #(
    parameter int DEPTH = 20
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        er0_link_up,
    input  logic        er0_valid,
    input  logic [32:0] er0_data,
    input  logic        er1_link_up,
    input  logic        er1_valid,
    input  logic [32:0] er1_data,
    output logic        dk_valid,
    output logic [63:0] dk_data,
    output logic        dk_sob,
    output logic        dk_eob,
    output logic [7:0]  dk_count,
    output logic        dk_aligned,
    output logic        dk_block_drop
);

    logic        clear;
    logic        pop0;
    logic        pop1;
    logic        head0_valid;
    logic        head1_valid;
    logic [32:0] head0;
    logic [32:0] head1;
    logic        full0;
    logic        full1;
    logic        marker0;
    logic        marker1;
    logic        data0;
    logic        data1;
    logic        both_markers;
    logic        counts_equal;
    logic        lane0_newer;
    logic        emitting;
    logic [4:0]  word_index;
    logic        pair;
    logic        emit;
    logic        cut;
    logic        discard;

    // Flush both lanes when either lane's crossing is down
    assign clear = !rst_n || !er0_link_up || !er1_link_up;

    tap_deskew_fifo #(
        .DEPTH(DEPTH)
    ) u_lane0_fifo (
        .clk       (clk),
        .clear     (clear),
        .push      (er0_valid),
        .push_data (er0_data),
        .pop       (pop0),
        .head_valid(head0_valid),
        .head_data (head0),
        .full      (full0)
    );

    tap_deskew_fifo #(
        .DEPTH(DEPTH)
    ) u_lane1_fifo (
        .clk       (clk),
        .clear     (clear),
        .push      (er1_valid),
        .push_data (er1_data),
        .pop       (pop1),
        .head_valid(head1_valid),
        .head_data (head1),
        .full      (full1)
    );

    // Classify the heads
    assign marker0 = head0_valid && head0[32];
    assign marker1 = head1_valid && head1[32];
    assign data0 = head0_valid && !head0[32];
    assign data1 = head1_valid && !head1[32];
    assign both_markers = marker0 && marker1;
    assign counts_equal = head0[7:0] == head1[7:0];
    assign lane0_newer = (head0[7:0] - head1[7:0]) < 8'd128;

    // Pair, emit or discard
    // Between blocks a data word at a head belongs to a discarded block and is dropped. Of two markers with
    // different counts the older one goes, and a marker whose partner is not in by the time its FIFO fills goes.
    assign pair = !emitting && both_markers && counts_equal;
    assign emit = emitting && data0 && data1;
    assign cut = emitting && (marker0 || marker1);
    assign discard = !emitting && ((both_markers && !counts_equal) || (marker0 && !marker1 && full0)
                                   || (marker1 && !marker0 && full1));

    always_comb begin
        pop0 = 1'b0;
        pop1 = 1'b0;
        if (emitting) begin
            pop0 = emit;
            pop1 = emit;
        end else if (both_markers) begin
            pop0 = counts_equal || !lane0_newer;
            pop1 = counts_equal || lane0_newer;
        end else begin
            pop0 = data0 || (marker0 && full0);
            pop1 = data1 || (marker1 && full1);
        end
    end

    // Track the block being emitted
    always_ff @(posedge clk) begin
        if (clear) begin
            emitting <= 1'b0;
            word_index <= 5'd0;
            dk_count <= 8'd0;
            dk_aligned <= 1'b0;
        end else begin
            if (pair) begin
                emitting <= 1'b1;
                word_index <= 5'd0;
                dk_count <= head0[7:0];
                dk_aligned <= 1'b1;
            end else if (emit) begin
                word_index <= word_index + 5'd1;
                emitting <= word_index != 5'd31;
            end else if (cut) begin
                emitting <= 1'b0;
            end
            if (cut || discard) begin
                dk_aligned <= 1'b0;
            end
        end
    end

    // Register the merged word
    always_ff @(posedge clk) begin
        if (clear) begin
            dk_valid <= 1'b0;
            dk_sob <= 1'b0;
            dk_eob <= 1'b0;
            dk_block_drop <= 1'b0;
        end else begin
            dk_valid <= emit;
            dk_sob <= emit && word_index == 5'd0;
            dk_eob <= emit && word_index == 5'd31;
            dk_block_drop <= cut || discard;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            dk_data <= {head1[31:0], head0[31:0]};
        end
    end

endmodule
