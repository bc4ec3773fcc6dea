// Lane receiver
module tap_lane_rx #(
    parameter int BLOCK_WORDS = 33
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] lane_data,
    input  logic [3:0]  lock_markers,
    input  logic [3:0]  loss_markers,
    input  logic        ew_link_up,
    input  logic [3:0]  ew_level,
    output logic        ew_valid,
    output logic [32:0] ew_data,
    output logic        ew_block_drop,
    output logic        ew_lock_loss,
    output logic        locked
);

    localparam logic [23:0] MARKER_PATTERN = 24'hD2A73C;

    typedef enum logic [1:0] {
        HUNT,
        VERIFY,
        LOCK
    } state_t;

    logic [31:0] pin_data;
    logic [31:0] previous_data;
    logic [63:0] window;
    logic [31:0] offset_match;
    logic [31:0] match_found;
    logic [4:0]  offset;
    logic [4:0]  lowest_match;
    logic [31:0] aligned_word;
    logic [6:0]  position;
    logic        at_marker;
    logic        marker_seen;
    state_t      state;
    logic [4:0]  good_markers;
    logic [4:0]  missed_markers;
    logic        lock_reached;
    logic        loss_reached;
    logic        writing;
    logic [4:0]  pending_level;
    logic        drop_block;
    logic        room_for_block;
    logic        buffer_full;
    logic [7:0]  block_count;
    logic [7:0]  marker_count;
    logic        block_start;

    // Capture at the pin
    always_ff @(posedge clk) begin
        pin_data <= lane_data;
        previous_data <= pin_data;
    end

    assign window = {pin_data, previous_data};

    // Look for the marker pattern at every bit offset
    always_comb begin
        for (int shift = 0; shift < 32; shift++) begin
            offset_match[shift] = window[shift + 8 +: 24] == MARKER_PATTERN;
        end
    end

    // Register the matches and the word at the chosen offset
    always_ff @(posedge clk) begin
        match_found <= offset_match;
        aligned_word <= 32'(window >> offset);
    end

    // Pick the lowest matching offset
    always_comb begin
        lowest_match = 5'd0;
        for (int shift = 31; shift >= 0; shift--) begin
            if (match_found[shift]) begin
                lowest_match = 5'(shift);
            end
        end
    end

    // Track the word position within a block
    assign at_marker = position == 7'd0;
    assign marker_seen = aligned_word[31:8] == MARKER_PATTERN;

    // Judge the lock and loss thresholds
    // A threshold below 2 locks at the second marker, because the first marker found only sets the offset.
    assign lock_reached = good_markers + 5'd1 >= {1'b0, lock_markers};
    assign loss_reached = missed_markers + 5'd1 >= {1'b0, loss_markers};

    // Include the word still on its way into the buffer
    // The level seen here runs up to four words above the true fill in steady traffic, because the read pointer
    // comes back through a synchronizer. A block therefore starts only below 6 words seen, which still leaves it
    // three free entries.
    assign pending_level = {1'b0, ew_level} + {4'd0, ew_valid};
    assign room_for_block = pending_level < 5'd6;
    assign buffer_full = pending_level >= 5'd8;

    // Drop only odd-numbered blocks while the buffer runs high
    // Both forward lanes then drop the same blocks when their lanes outrun cclk, and deskew still pairs the even ones.
    assign drop_block = buffer_full || (!room_for_block && marker_count[0]);
    assign marker_count = marker_seen ? aligned_word[7:0] : block_count + 8'd1;

    // Start a block at a marker that keeps or completes the lock
    assign block_start = (state == LOCK && (marker_seen || !loss_reached))
                         || (state == VERIFY && marker_seen && lock_reached);

    // Hunt, verify and hold the lock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= HUNT;
            offset <= 5'd0;
            position <= 7'd0;
            good_markers <= 5'd0;
            missed_markers <= 5'd0;
            locked <= 1'b0;
            ew_lock_loss <= 1'b0;
        end else begin
            ew_lock_loss <= 1'b0;
            if (position == 7'(BLOCK_WORDS - 1)) begin
                position <= 7'd0;
            end else begin
                position <= position + 7'd1;
            end
            case (state)
                HUNT: begin
                    if (match_found != 32'd0) begin
                        state <= VERIFY;
                        offset <= lowest_match;
                        position <= 7'd1;
                        good_markers <= 5'd1;
                    end
                end
                VERIFY: begin
                    if (at_marker) begin
                        if (!marker_seen) begin
                            state <= HUNT;
                        end else if (lock_reached) begin
                            state <= LOCK;
                            locked <= 1'b1;
                            missed_markers <= 5'd0;
                        end else begin
                            good_markers <= good_markers + 5'd1;
                        end
                    end
                end
                default: begin
                    if (at_marker) begin
                        if (marker_seen) begin
                            missed_markers <= 5'd0;
                        end else if (loss_reached) begin
                            state <= HUNT;
                            locked <= 1'b0;
                            ew_lock_loss <= 1'b1;
                        end else begin
                            missed_markers <= missed_markers + 5'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Write whole blocks while locked
    // A missed marker inside the lock is written with the expected count, so that deskew keeps its pairing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            ew_valid <= 1'b0;
            ew_block_drop <= 1'b0;
            block_count <= 8'd0;
        end else begin
            ew_valid <= 1'b0;
            ew_block_drop <= 1'b0;
            if (at_marker && state != HUNT) begin
                block_count <= marker_count;
                if (block_start) begin
                    writing <= ew_link_up && !drop_block;
                    ew_valid <= ew_link_up && !drop_block;
                    ew_block_drop <= ew_link_up && drop_block;
                end else begin
                    writing <= 1'b0;
                end
            end else if (writing) begin
                writing <= ew_link_up && !buffer_full;
                ew_valid <= ew_link_up && !buffer_full;
                ew_block_drop <= ew_link_up && buffer_full;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (at_marker) begin
            ew_data <= {1'b1, MARKER_PATTERN, marker_count};
        end else begin
            ew_data <= {1'b0, aligned_word};
        end
    end

endmodule
