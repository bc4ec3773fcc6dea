// Reverse record buffer
module tap_rev_record_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rw_valid,
    input  logic [31:0] rw_data,
    input  logic        rw_first,
    input  logic        rw_last,
    input  logic [5:0]  rw_length,
    input  logic [7:0]  rw_seq,
    input  logic [1:0]  rw_attempt,
    input  logic [1:0]  rw_status,
    input  logic        rw_abort,

    output logic        rv_valid,
    input  logic        rv_ready,
    output logic [31:0] rv_data,
    output logic [15:0] rv_tag,

    output logic        frame_dropped
);

    logic [7:0]  write_ptr;
    logic [7:0]  frame_start;
    logic        accepting;
    logic [7:0]  used_words;
    logic [8:0]  needed_words;
    logic [6:0]  used_desc;
    logic        fits;
    logic        accept_first;
    logic        accept_word;
    logic        drop_first;

    logic        word_write;
    logic [7:0]  word_write_addr;
    logic [31:0] word_write_data;
    logic        words_ce;
    logic        words_we;
    logic [7:0]  words_addr;
    logic [31:0] words_rdata;

    logic        desc_push;
    logic [27:0] desc_push_data;
    logic [6:0]  desc_write_ptr;
    logic [6:0]  desc_read_ptr;
    logic        desc_ce;
    logic [5:0]  desc_addr;
    logic [27:0] desc_rdata;
    logic        desc_fetch;
    logic        desc_arrived;

    logic        frame_active;
    logic [7:0]  read_ptr;
    logic [5:0]  read_left;
    logic        read_first;
    logic [7:0]  read_seq;
    logic [1:0]  read_attempt;
    logic [1:0]  read_status;
    logic        read_issue;
    logic        read_inflight;
    // The tag's bit 15 (reverse record) is always 1 and bit 0 always 0: they are driven as constants where the
    // tag leaves the queue, and only bits 14 to 1 are held in registers
    logic [14:1] read_tag;
    logic [14:1] inflight_tag;

    logic [31:0] queue_data [2];
    logic [14:1] queue_tag [2];
    logic        queue_head;
    logic        queue_tail;
    logic [1:0]  queue_count;
    logic        queue_pop;

    // Admit a frame at its header if the ring and the descriptor FIFO hold it whole
    assign used_words = write_ptr - read_ptr;
    assign needed_words = {1'b0, used_words} + {3'd0, rw_length} + 9'd1;
    assign used_desc = (desc_write_ptr - desc_read_ptr) + {6'd0, desc_push};
    // Keep one ring word unused so that equal pointers always mean empty
    assign fits = (needed_words <= 9'd255) && (used_desc < 7'd64);
    assign accept_first = rw_valid && rw_first && fits;
    assign drop_first = rw_valid && rw_first && !fits;
    assign accept_word = accept_first || (rw_valid && !rw_first && accepting);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 8'd0;
            accepting <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            if (rw_abort && accepting) begin
                write_ptr <= frame_start;
            end else if (accept_word) begin
                write_ptr <= write_ptr + 8'd1;
            end
            if (rw_abort || (accept_word && rw_last)) begin
                accepting <= 1'b0;
            end else if (accept_first) begin
                accepting <= 1'b1;
            end
            frame_dropped <= drop_first;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_first) begin
            frame_start <= write_ptr;
        end
    end

    // Register ring writes and descriptor pushes ahead of the macros, which give them priority
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_write <= 1'b0;
            desc_push <= 1'b0;
        end else begin
            word_write <= accept_word;
            desc_push <= accept_word && rw_last;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_word) begin
            word_write_addr <= write_ptr;
            word_write_data <= rw_data;
        end
        if (accept_word && rw_last) begin
            desc_push_data <= {2'd0, rw_attempt, rw_seq, rw_status, rw_length, rw_first ? write_ptr : frame_start};
        end
    end

    // Ring of words
    assign words_ce = word_write || read_issue;
    assign words_we = word_write;
    assign words_addr = word_write ? word_write_addr : read_ptr;

    tap_sram_256x32 u_words (
        .clk(clk),
        .ce(words_ce),
        .we(words_we),
        .addr(words_addr),
        .wdata(word_write_data),
        .rdata(words_rdata)
    );

    // Descriptor FIFO
    assign desc_fetch = !frame_active && !desc_arrived && !desc_push && (desc_write_ptr != desc_read_ptr);
    assign desc_ce = desc_push || desc_fetch;
    assign desc_addr = desc_push ? desc_write_ptr[5:0] : desc_read_ptr[5:0];

    tap_sram_64x28 u_desc (
        .clk(clk),
        .ce(desc_ce),
        .we(desc_push),
        .addr(desc_addr),
        .wdata(desc_push_data),
        .rdata(desc_rdata)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_write_ptr <= 7'd0;
            desc_read_ptr <= 7'd0;
            desc_arrived <= 1'b0;
        end else begin
            if (desc_push) begin
                desc_write_ptr <= desc_write_ptr + 7'd1;
            end
            if (desc_fetch) begin
                desc_read_ptr <= desc_read_ptr + 7'd1;
            end
            desc_arrived <= desc_fetch;
        end
    end

    // Read the frame's words while the queue has room, counting the word that leaves it in this cycle, so that
    // a frame streams at one word a cycle
    assign read_issue = frame_active && !word_write
        && ({1'b0, queue_count} + {2'd0, read_inflight} - {2'd0, queue_pop} < 3'd2);
    assign read_tag = {read_seq, read_first, (read_left == 6'd1), read_status, read_attempt};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            read_ptr <= 8'd0;
            read_inflight <= 1'b0;
        end else begin
            if (desc_arrived) begin
                frame_active <= 1'b1;
                read_ptr <= desc_rdata[7:0];
            end else if (read_issue) begin
                frame_active <= (read_left != 6'd1);
                read_ptr <= read_ptr + 8'd1;
            end
            read_inflight <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (desc_arrived) begin
            read_left <= desc_rdata[13:8] + 6'd1;
            read_status <= desc_rdata[15:14];
            read_seq <= desc_rdata[23:16];
            read_attempt <= desc_rdata[25:24];
            read_first <= 1'b1;
        end else if (read_issue) begin
            read_left <= read_left - 6'd1;
            read_first <= 1'b0;
        end
    end

    // Two-entry output queue, filled one cycle after each read
    always_ff @(posedge clk) begin
        if (read_issue) begin
            inflight_tag <= read_tag;
        end
    end

    assign queue_pop = rv_valid && rv_ready;
    assign rv_valid = (queue_count != 2'd0);
    assign rv_data = queue_data[queue_head];
    assign rv_tag = {1'b1, queue_tag[queue_head], 1'b0};

    always_ff @(posedge clk) begin
        if (read_inflight) begin
            queue_data[queue_tail] <= words_rdata;
            queue_tag[queue_tail] <= inflight_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (read_inflight) begin
                queue_tail <= !queue_tail;
            end
            if (queue_pop) begin
                queue_head <= !queue_head;
            end
            queue_count <= queue_count + {1'b0, read_inflight} - {1'b0, queue_pop};
        end
    end

endmodule
