// Forward packet writer
module tap_packet_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fd_valid,
    input  logic [63:0] fd_data,
    input  logic [4:0]  fd_index,
    input  logic [1:0]  fd_status,
    input  logic [7:0]  fd_count,

    input  logic        alloc_valid,
    input  logic [6:0]  alloc_slot,
    output logic        alloc_take,

    output logic        wr_valid,
    output logic [10:0] wr_addr,
    output logic [63:0] wr_data,

    output logic        cp_valid,
    output logic [7:0]  cp_seq,
    output logic [1:0]  cp_attempt,
    output logic [4:0]  cp_length,
    output logic [6:0]  cp_slot,
    output logic [1:0]  cp_status,
    output logic        free_valid,
    output logic [6:0]  free_slot,

    output logic        header_error,
    output logic        pkt_cut,
    output logic        no_slot
);

    typedef enum logic [1:0] {
        LOST,
        SEEK,
        HEADER,
        PAYLOAD
    } parse_state_t;

    localparam logic [1:0] UNCORRECTABLE = 2'd2;
    // The last slot is the 8-word tail of the buffer
    localparam logic [6:0] SHORT_SLOT = 7'd68;

    // Find which header bits feed each CRC check bit, so that every check is one balanced XOR tree
    function automatic logic [511:0] crc_masks();
        logic [511:0] masks;
        logic [7:0]       crc;
        masks = '0;
        for (int j = 8; j < 64; j++) begin
            crc = 8'h00;
            for (int i = 63; i >= 8; i--) begin
                crc = {crc[6:0], 1'b0} ^ (((i == j) ^ crc[7]) ? 8'h07 : 8'h00);
            end
            for (int k = 0; k < 8; k++) begin
                masks[64 * k + j] = crc[k];
            end
        end
        for (int k = 0; k < 8; k++) begin
            masks[64 * k + k] = 1'b1;
        end
        return masks;
    endfunction

    localparam logic [511:0] CRC_MASKS = crc_masks();

    logic [7:0]   crc_check;

    logic         word_valid;
    logic [63:0]  word_data;
    logic [4:0]   word_index;
    logic [1:0]   word_status;
    logic [7:0]   word_count;
    logic         word_good;
    logic         word_zero;

    parse_state_t state;
    parse_state_t state_next;
    logic [4:0]   seek_index;
    logic [4:0]   seek_index_next;
    logic         block_seen;
    logic [7:0]   last_count;
    logic [4:0]   last_index;
    logic         keep;
    logic         keep_next;
    logic [4:0]   words_left;
    logic [4:0]   words_left_next;

    logic         block_start;
    logic         continuous;
    logic         usable;
    logic [7:0]   offset;
    logic         offset_ok;
    logic         at_header;
    logic [4:0]   length;
    logic         data_type;
    logic [10:0]  slot_base;
    logic [1:0]   status_merged;

    logic         write_header;
    logic         write_payload;
    logic         copy_done;
    logic         cut;
    logic         bad_header;
    logic         slot_missing;
    logic         slot_ready;

    // Check the header CRC, zero when it matches
    for (genvar k = 0; k < 8; k++) begin : g_crc
        assign crc_check[k] = ^(fd_data & CRC_MASKS[64 * k +: 64]);
    end

    // Register the word and its checks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= fd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fd_valid) begin
            word_data <= fd_data;
            word_index <= fd_index;
            word_status <= fd_status;
            word_count <= fd_count;
            // Check type at most 1, reserved bits 0, length at most 29
            word_good <= (crc_check == 8'd0) && (fd_data[31:25] == 7'd0) && (fd_data[23:18] <= 6'd29);
            word_zero <= (fd_data == 64'd0);
        end
    end

    // Decode the word against the parse state
    assign block_start = (word_index == 5'd0);
    assign continuous = block_seen && (word_count == last_count + 8'd1) && (last_index == 5'd29);
    assign usable = (word_status != UNCORRECTABLE);
    assign offset = word_data[15:8];
    assign offset_ok = (offset >= 8'd1) && (offset <= 8'd29);
    assign at_header = !block_start && ((state == HEADER) || ((state == SEEK) && (word_index == seek_index)));
    assign length = word_data[22:18];
    assign data_type = word_data[24];
    assign slot_base = 11'({alloc_slot, 5'd0}) - 11'({alloc_slot, 1'b0});
    assign status_merged = (word_status > cp_status) ? word_status : cp_status;

    // Take the short slot only for a packet of up to 7 payload words
    assign slot_ready = alloc_valid && ((alloc_slot != SHORT_SLOT) || (length[4:3] == 2'd0));
    assign bad_header = word_valid && at_header && !word_zero && !word_good;
    assign write_header = word_valid && at_header && !word_zero && word_good && data_type && slot_ready;
    assign slot_missing = word_valid && at_header && !word_zero && word_good && data_type && !slot_ready;
    assign alloc_take = write_header;
    assign write_payload = word_valid && !block_start && (state == PAYLOAD) && keep;
    assign copy_done = (write_header && (length == 5'd0)) || (write_payload && (words_left == 5'd1));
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
                    seek_index_next = offset[4:0];
                end
            end else if (at_header) begin
                if (word_zero) begin
                    state_next = HEADER;
                end else if (!word_good) begin
                    state_next = LOST;
                end else begin
                    keep_next = data_type && slot_ready;
                    words_left_next = length;
                    if (length == 5'd0) begin
                        state_next = HEADER;
                    end else begin
                        state_next = PAYLOAD;
                    end
                end
            end else if (state == PAYLOAD) begin
                words_left_next = words_left - 5'd1;
                if (words_left == 5'd1) begin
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

    // Write the packet into its slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= write_header || write_payload;
        end
    end

    always_ff @(posedge clk) begin
        if (write_header) begin
            wr_addr <= slot_base;
        end else if (write_payload) begin
            wr_addr <= wr_addr + 11'd1;
        end
        if (write_header || write_payload) begin
            wr_data <= word_data;
        end
    end

    // Keep the copy fields from the header, merge the status of every block
    always_ff @(posedge clk) begin
        if (word_valid && at_header && !word_zero && word_good) begin
            cp_seq <= word_data[15:8];
            cp_attempt <= word_data[17:16];
            cp_length <= length;
            cp_status <= word_status;
        end else if (write_payload) begin
            cp_status <= status_merged;
        end
        if (write_header) begin
            cp_slot <= alloc_slot;
        end
    end

    assign free_slot = cp_slot;

    // Hand over finished copies, free cut ones, count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cp_valid <= 1'b0;
            free_valid <= 1'b0;
            header_error <= 1'b0;
            pkt_cut <= 1'b0;
            no_slot <= 1'b0;
        end else begin
            cp_valid <= copy_done;
            free_valid <= cut;
            header_error <= bad_header;
            pkt_cut <= cut;
            no_slot <= slot_missing;
        end
    end

endmodule
