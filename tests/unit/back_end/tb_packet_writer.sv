// Packet writer testbench
`timescale 1ns/1ps
module tb_packet_writer;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fd_valid = 1'b0;
    logic [63:0] fd_data = '0;
    logic [4:0]  fd_index = '0;
    logic [1:0]  fd_status = '0;
    logic [7:0]  fd_count = '0;
    logic        alloc_valid;
    logic [6:0]  alloc_slot;
    logic        alloc_take;
    logic        wr_valid;
    logic [10:0] wr_addr;
    logic [63:0] wr_data;
    logic        cp_valid;
    logic [7:0]  cp_seq;
    logic [1:0]  cp_attempt;
    logic [4:0]  cp_length;
    logic [6:0]  cp_slot;
    logic [1:0]  cp_status;
    logic        free_valid;
    logic [6:0]  free_slot;
    logic        header_error;
    logic        pkt_cut;
    logic        no_slot;

    int          break_mode = 0;
    int          errors = 0;

    tap_packet_writer dut (
        .clk(clk),
        .rst_n(rst_n),
        .fd_valid(fd_valid),
        .fd_data(fd_data),
        .fd_index(fd_index),
        .fd_status(fd_status),
        .fd_count(fd_count),
        .alloc_valid(alloc_valid),
        .alloc_slot(alloc_slot),
        .alloc_take(alloc_take),
        .wr_valid(wr_valid),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .cp_valid(cp_valid),
        .cp_seq(cp_seq),
        .cp_attempt(cp_attempt),
        .cp_length(cp_length),
        .cp_slot(cp_slot),
        .cp_status(cp_status),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .header_error(header_error),
        .pkt_cut(pkt_cut),
        .no_slot(no_slot)
    );

    always #0.4445 clk = !clk;

    // CRC-8, polynomial 0x07, MSB first, over bits high down to 8
    function automatic logic [7:0] crc8(input logic [79:0] bits, input int high);
        logic [7:0] crc;
        crc = 8'h00;
        for (int i = high; i >= 8; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // Generated stream
    localparam int MAX_BLOCKS = 400;
    localparam int MAX_PACKETS = 2000;

    logic [63:0] block_word [MAX_BLOCKS][30];
    logic [1:0]  block_status [MAX_BLOCKS];
    logic        block_lost [MAX_BLOCKS];
    int          blocks;

    logic [63:0] packet_word [MAX_PACKETS][30];
    int          packet_length [MAX_PACKETS];
    int          packet_block [MAX_PACKETS];
    int          packet_index [MAX_PACKETS];
    int          packet_end_block [MAX_PACKETS];
    logic        packet_corrupt [MAX_PACKETS];
    logic        packet_no_slot [MAX_PACKETS];
    int          packets;

    // Expected results
    int          expect_list [$];
    int          expect_cuts;
    int          expect_header_errors;
    int          expect_no_slots;

    task automatic generate_case(input int kind, input int count);
        int block;
        int index;
        packets = count;
        block = 0;
        index = 1;
        for (int b = 0; b < MAX_BLOCKS; b++) begin
            block_status[b] = 2'd0;
            block_lost[b] = 1'b0;
            for (int i = 0; i < 30; i++) begin
                block_word[b][i] = 64'd0;
            end
        end
        for (int p = 0; p < count; p++) begin
            logic [63:0] header;
            // Put idle words between some packets
            while ($urandom_range(9) == 0) begin
                index++;
                if (index == 30) begin
                    block++;
                    index = 1;
                end
            end
            packet_length[p] = (kind == 0 && p < 30) ? p : $urandom_range(29);
            header = {32'($urandom()), 4'd0, 4'd1, 1'b0, 5'(packet_length[p]), 2'($urandom_range(3)), 8'(p), 8'd0};
            header[7:0] = crc8({16'd0, header}, 63);
            packet_corrupt[p] = (kind == 1 || kind == 5) && ($urandom_range(24) == 0);
            packet_no_slot[p] = (kind == 4 || kind == 5) && ($urandom_range(19) == 0);
            packet_word[p][0] = header;
            for (int w = 1; w <= packet_length[p]; w++) begin
                packet_word[p][w] = {32'($urandom()), 8'(p), 8'(w), 16'hcafe};
            end
            packet_block[p] = block;
            packet_index[p] = index;
            for (int w = 0; w <= packet_length[p]; w++) begin
                block_word[block][index] = packet_word[p][w];
                if (w == 0 && packet_corrupt[p]) begin
                    block_word[block][index] = header ^ 64'h0000_0000_0000_0010;
                end
                if (w == packet_length[p]) begin
                    packet_end_block[p] = block;
                end
                index++;
                if (index == 30) begin
                    block++;
                    index = 1;
                end
            end
        end
        blocks = block + 1;

        // Block headers: first packet header that starts in each block
        for (int p = count - 1; p >= 0; p--) begin
            block_word[packet_block[p]][0] = {48'd0, 3'd0, 5'(packet_index[p]), 8'd0};
        end

        // Impair blocks
        for (int b = 1; b < blocks; b++) begin
            if ($urandom_range(3) == 0) begin
                block_status[b] = 2'd1;
            end
            if ((kind == 2 || kind == 5) && $urandom_range(9) == 0) begin
                block_lost[b] = 1'b1;
            end
            if ((kind == 3 || kind == 5) && $urandom_range(9) == 0) begin
                block_status[b] = 2'd2;
            end
        end
    endtask

    // Derive the expected copies from the generated positions
    function automatic logic block_bad(input int b);
        return block_lost[b] || (block_status[b] == 2'd2);
    endfunction

    // Position where parsing resumes after a disruption in block d: the first header of the next good block
    function automatic int resume_position(input int d);
        for (int b = d + 1; b < blocks; b++) begin
            if (!block_bad(b) && block_word[b][0][15:8] != 8'd0) begin
                return b * 32 + int'(block_word[b][0][15:8]);
            end
        end
        return MAX_BLOCKS * 32;
    endfunction

    task automatic derive_expected();
        int resume;
        expect_list.delete();
        expect_cuts = 0;
        expect_header_errors = 0;
        expect_no_slots = 0;
        resume = resume_position(-1);
        for (int p = 0; p < packets; p++) begin
            int position;
            logic spans_bad;
            position = packet_block[p] * 32 + packet_index[p];
            // Every bad block before this header moves the resume point
            for (int b = 0; b <= packet_block[p]; b++) begin
                if (block_bad(b) && b * 32 < position) begin
                    int r;
                    r = resume_position(b);
                    if (position < r && r > resume) begin
                        resume = r;
                    end
                end
            end
            if (position < resume) begin
                continue;
            end
            if (packet_corrupt[p]) begin
                expect_header_errors++;
                resume = resume_position(packet_block[p]);
                continue;
            end
            if (packet_no_slot[p]) begin
                expect_no_slots++;
                continue;
            end
            spans_bad = 1'b0;
            for (int b = packet_block[p] + 1; b <= packet_end_block[p]; b++) begin
                spans_bad = spans_bad || block_bad(b);
            end
            if (spans_bad) begin
                expect_cuts++;
            end else begin
                expect_list.push_back(p);
            end
        end
    endtask

    // Slot pool of a stand-in tracker
    logic        slot_free [68];
    int          slots_in_use = 0;
    logic        hold_alloc;
    int          offer;

    always_comb begin
        hold_alloc = 1'b0;
        for (int p = 0; p < packets; p++) begin
            if (packet_no_slot[p] && dut.word_valid && dut.word_data == packet_word[p][0]) begin
                hold_alloc = 1'b1;
            end
        end
    end

    assign alloc_valid = (offer >= 0) && !hold_alloc;
    assign alloc_slot = 7'(offer < 0 ? 0 : offer);

    // Memory of the banks, copies and counts seen
    logic [63:0] memory [2048];
    int          copies_seen;
    int          cuts_seen;
    int          header_errors_seen;
    int          no_slots_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 68; s++) begin
                slot_free[s] = 1'b1;
            end
            slots_in_use = 0;
            offer <= 5;
        end else begin
            if (wr_valid) begin
                memory[wr_addr] = wr_data;
            end
            if (alloc_take) begin
                if (!alloc_valid) begin
                    $display("ERROR: slot taken while none offered");
                    errors++;
                end
                slot_free[offer] = 1'b0;
                slots_in_use++;
            end
            if (cp_valid) begin
                int p;
                if (copies_seen >= expect_list.size()) begin
                    $display("ERROR: unexpected copy of sequence %0d", cp_seq);
                    errors++;
                end else begin
                    p = expect_list[copies_seen];
                    if (cp_seq != 8'(p) || cp_attempt != packet_word[p][0][17:16] || cp_length != 5'(packet_length[p])) begin
                        $display("ERROR: copy %0d/%0d/%0d, expected packet %0d", cp_seq, cp_attempt, cp_length, p);
                        errors++;
                    end else begin
                        logic [1:0] status;
                        status = 2'd0;
                        for (int b = packet_block[p]; b <= packet_end_block[p]; b++) begin
                            if (block_status[b] > status) begin
                                status = block_status[b];
                            end
                        end
                        if (cp_status != status) begin
                            $display("ERROR: copy %0d status %0d, expected %0d", p, cp_status, status);
                            errors++;
                        end
                        for (int w = 0; w <= packet_length[p]; w++) begin
                            if (memory[30 * int'(cp_slot) + w] !== packet_word[p][w]) begin
                                $display("ERROR: packet %0d word %0d in slot %0d is %h, expected %h", p, w, cp_slot,
                                    memory[30 * int'(cp_slot) + w], packet_word[p][w]);
                                errors++;
                            end
                        end
                    end
                end
                copies_seen++;
                if (slot_free[cp_slot]) begin
                    $display("ERROR: copy in a free slot %0d", cp_slot);
                    errors++;
                end
                slot_free[cp_slot] = 1'b1;
                slots_in_use--;
            end
            if (free_valid) begin
                if (slot_free[free_slot]) begin
                    $display("ERROR: free of a free slot %0d", free_slot);
                    errors++;
                end
                slot_free[free_slot] = 1'b1;
                slots_in_use--;
            end
            cuts_seen += int'(pkt_cut);
            header_errors_seen += int'(header_error);
            no_slots_seen += int'(no_slot);

            // Offer a random free slot from the next cycle on
            begin
                int next_offer;
                next_offer = -1;
                for (int tries = 0; tries < 200 && next_offer < 0; tries++) begin
                    int s;
                    s = $urandom_range(67);
                    if (slot_free[s]) begin
                        next_offer = s;
                    end
                end
                offer <= next_offer;
            end
        end
    end

    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    task automatic feed();
        for (int b = 0; b < blocks; b++) begin
            if (block_lost[b]) begin
                continue;
            end
            for (int i = 0; i < 30; i++) begin
                fd_valid = 1'b1;
                fd_data = block_word[b][i];
                fd_index = 5'(i);
                fd_status = block_status[b];
                fd_count = 8'(250 + b);
                if (break_mode == 1 && b == 3 && i == 17) begin
                    fd_data = fd_data ^ 64'h0100_0000_0000_0000;
                end
                tick();
            end
            fd_valid = 1'b0;
            repeat (2) tick();
        end
        repeat (10) tick();
    endtask

    task automatic run_case(input int kind, input string name);
        rst_n = 1'b0;
        repeat (3) tick();
        copies_seen = 0;
        cuts_seen = 0;
        header_errors_seen = 0;
        no_slots_seen = 0;
        generate_case(kind, 400);
        derive_expected();
        rst_n = 1'b1;
        tick();
        feed();
        $display("case %s: %0d blocks, %0d copies (%0d expected), %0d cut (%0d), %0d header errors (%0d), %0d without slot (%0d)",
            name, blocks, copies_seen, expect_list.size(), cuts_seen, expect_cuts, header_errors_seen,
            expect_header_errors, no_slots_seen, expect_no_slots);
        if (copies_seen != expect_list.size() || cuts_seen != expect_cuts || header_errors_seen != expect_header_errors
                || no_slots_seen != expect_no_slots) begin
            $display("ERROR: case %s counts differ", name);
            errors++;
        end
        if (slots_in_use != 0) begin
            $display("ERROR: case %s leaves %0d slots taken", name, slots_in_use);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("break=%d", break_mode)) begin
            break_mode = 0;
        end

        // Check the bench's own CRC against the catalogue value of "123456789"
        if (crc8({72'h31_32_33_34_35_36_37_38_39, 8'd0}, 79) != 8'hf4) begin
            $display("ERROR: bench CRC-8 check value differs from f4");
            errors++;
        end

        run_case(0, "clean");
        run_case(1, "bad header CRC");
        run_case(2, "lost blocks");
        run_case(3, "uncorrectable blocks");
        run_case(4, "no free slot");
        run_case(5, "all impairments");

        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
