// Reverse frame parser
module tap_frame_parser (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rd_valid,
    input  logic [31:0] rd_data,
    input  logic [5:0]  rd_index,
    input  logic [1:0]  rd_status,
    input  logic [7:0]  rd_count,

    output logic        vd_valid,
    output logic        vd_ack,
    output logic [7:0]  vd_seq,
    output logic [1:0]  vd_attempt,

    output logic        rw_valid,
    output logic [31:0] rw_data,
    output logic        rw_first,
    output logic        rw_last,
    output logic [5:0]  rw_length,
    output logic [7:0]  rw_seq,
    output logic [1:0]  rw_attempt,
    output logic [1:0]  rw_status,
    output logic        rw_abort,

    output logic        header_error
);

    typedef enum logic [1:0] {
        LOST,
        SEEK,
        HEADER,
        PAYLOAD
    } parse_state_t;

    localparam logic [1:0] UNCORRECTABLE = 2'd2;
    localparam logic [3:0] TYPE_ACK = 4'd1;
    localparam logic [3:0] TYPE_NAK = 4'd2;

    // Find which header bits feed each CRC check bit, so that every check is one balanced XOR tree
    function automatic logic [255:0] crc_masks();
        logic [255:0] masks;
        logic [7:0]       crc;
        masks = '0;
        for (int j = 8; j < 32; j++) begin
            crc = 8'h00;
            for (int i = 31; i >= 8; i--) begin
                crc = {crc[6:0], 1'b0} ^ (((i == j) ^ crc[7]) ? 8'h07 : 8'h00);
            end
            for (int k = 0; k < 8; k++) begin
                masks[32 * k + j] = crc[k];
            end
        end
        for (int k = 0; k < 8; k++) begin
            masks[32 * k + k] = 1'b1;
        end
        return masks;
    endfunction

    localparam logic [255:0] CRC_MASKS = crc_masks();

    logic [7:0]   crc_check;

    logic         word_valid;
    logic [31:0]  word_data;
    logic [5:0]   word_index;
    logic [1:0]   word_status;
    logic [7:0]   word_count;
    logic         word_good;
    logic         word_zero;

    parse_state_t state;
    parse_state_t state_next;
    logic [5:0]   seek_index;
    logic [5:0]   seek_index_next;
    logic         block_seen;
    logic [7:0]   last_count;
    logic [5:0]   last_index;
    logic         keep;
    logic         keep_next;
    logic [5:0]   words_left;
    logic [5:0]   words_left_next;

    logic         block_start;
    logic         continuous;
    logic         usable;
    logic [7:0]   offset;
    logic         offset_ok;
    logic         at_header;
    logic [5:0]   length;
    logic [3:0]   frame_type;
    logic [1:0]   status_merged;

    logic         good_header;
    logic         log_header;
    logic         log_payload;
    logic         frame_done;
    logic         cut;
    logic         bad_header;
    logic         verdict;

    // Check the header CRC, zero when it matches
    for (genvar k = 0; k < 8; k++) begin : g_crc
        assign crc_check[k] = ^(rd_data & CRC_MASKS[32 * k +: 32]);
    end

    // Register the word and its checks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid) begin
            word_data <= rd_data;
            word_index <= rd_index;
            word_status <= rd_status;
            word_count <= rd_count;
            // Check reserved bits 0, length at most 58, and length 0 for a verdict
            word_good <= (crc_check == 8'd0) && (rd_data[11:8] == 4'd0) && (rd_data[17:12] <= 6'd58)
                && ((rd_data[31:28] != TYPE_ACK && rd_data[31:28] != TYPE_NAK) || (rd_data[17:12] == 6'd0))
                && (rd_data[31:30] == 2'd0);
            word_zero <= (rd_data == 32'd0);
        end
    end

    // Decode the word against the parse state
    assign block_start = (word_index == 6'd0);
    assign continuous = block_seen && (word_count == last_count + 8'd1) && (last_index == 6'd59);
    assign usable = (word_status != UNCORRECTABLE);
    assign offset = word_data[15:8];
    assign offset_ok = (offset >= 8'd1) && (offset <= 8'd59);
    assign at_header = !block_start && ((state == HEADER) || ((state == SEEK) && (word_index == seek_index)));
    assign length = word_data[17:12];
    assign frame_type = word_data[31:28];
    assign status_merged = (word_status > rw_status) ? word_status : rw_status;

    assign good_header = word_valid && at_header && !word_zero && word_good;
    assign bad_header = word_valid && at_header && !word_zero && !word_good;
    assign log_header = good_header && (frame_type != 4'd0);
    assign verdict = good_header && ((frame_type == TYPE_ACK) || (frame_type == TYPE_NAK));
    assign log_payload = word_valid && !block_start && (state == PAYLOAD) && keep;
    assign frame_done = (log_header && (length == 6'd0)) || (log_payload && (words_left == 6'd1));
    assign cut = word_valid && block_start && !(continuous && usable) && (state == PAYLOAD) && keep;

    always_comb begin
        state_next = state;
        seek_index_next = seek_index;
        keep_next = keep;
        words_left_next = words_left;
        if (word_valid) begin
            if (block_start) begin
                // Resync on this block's offset after a gap or from an unsynchronized state
                if (!(continuous && usable) || (state == LOST) || (state == SEEK)) begin
                    if (usable && offset_ok) begin
                        state_next = SEEK;
                    end else begin
                        state_next = LOST;
                    end
                    seek_index_next = offset[5:0];
                end
            end else if (at_header) begin
                if (word_zero) begin
                    state_next = HEADER;
                end else if (!word_good) begin
                    state_next = LOST;
                end else begin
                    keep_next = (frame_type != 4'd0);
                    words_left_next = length;
                    if (length == 6'd0) begin
                        state_next = HEADER;
                    end else begin
                        state_next = PAYLOAD;
                    end
                end
            end else if (state == PAYLOAD) begin
                words_left_next = words_left - 6'd1;
                if (words_left == 6'd1) begin
                    state_next = HEADER;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= LOST;
            block_seen <= 1'b0;
        end else begin
            state <= state_next;
            if (word_valid && block_start) begin
                block_seen <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        seek_index <= seek_index_next;
        keep <= keep_next;
        words_left <= words_left_next;
        if (word_valid) begin
            last_index <= word_index;
        end
        if (word_valid && block_start) begin
            last_count <= word_count;
        end
    end

    // Pass verdicts to the tracker
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vd_valid <= 1'b0;
        end else begin
            vd_valid <= verdict;
        end
    end

    always_ff @(posedge clk) begin
        if (verdict) begin
            vd_ack <= (frame_type == TYPE_ACK);
            vd_seq <= word_data[27:20];
            vd_attempt <= word_data[19:18];
        end
    end

    // Log every frame word, keep the frame fields from the header
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rw_valid <= 1'b0;
            rw_abort <= 1'b0;
            header_error <= 1'b0;
        end else begin
            rw_valid <= log_header || log_payload;
            rw_abort <= cut;
            header_error <= bad_header;
        end
    end

    always_ff @(posedge clk) begin
        if (log_header || log_payload) begin
            rw_data <= word_data;
            rw_first <= log_header;
            rw_last <= frame_done;
        end
        if (log_header) begin
            rw_length <= length;
            rw_seq <= word_data[27:20];
            rw_attempt <= word_data[19:18];
            rw_status <= word_status;
        end else if (log_payload) begin
            rw_status <= status_merged;
        end
    end

endmodule
