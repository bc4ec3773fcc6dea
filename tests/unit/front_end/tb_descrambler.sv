// Descrambler testbench
`timescale 1ns / 1ps

module tb_descrambler;

    localparam int BITS = 64 * 400;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    bit          plain [0:BITS-1];
    bit          line [0:BITS-1];
    bit          reference [0:BITS-1];
    int          passed = 0;
    int          failed = 0;
    bit          bad;

    always #0.5 clk = !clk;

    // Scramble bit by bit, from a zero or a random start state
    task automatic scramble(input bit random_start);
        bit state [0:57];
        for (int index = 0; index < 58; index++) state[index] = random_start ? 1'($urandom) : 1'b0;
        for (int index = 0; index < BITS; index++) begin
            plain[index] = 1'($urandom);
            line[index] = plain[index] ^ state[38] ^ state[57];
            for (int tap = 57; tap > 0; tap--) state[tap] = state[tap - 1];
            state[0] = line[index];
        end
    endtask

    // Descramble bit by bit from the line alone, history starting at zero
    task automatic descramble_reference();
        for (int index = 0; index < BITS; index++) begin
            reference[index] = line[index] ^ (index >= 39 ? line[index - 39] : 1'b0) ^ (index >= 58 ? line[index - 58] : 1'b0);
        end
    endtask

    for (genvar width_select = 0; width_select < 2; width_select++) begin : g_width
        localparam int W = width_select == 0 ? 64 : 32;

        logic         in_valid = 1'b0;
        logic [W-1:0] in_data = '0;
        logic         in_sob = 1'b0;
        logic         in_eob = 1'b0;
        logic [7:0]   in_count = 8'd0;
        logic         out_valid;
        logic [W-1:0] out_data;
        logic         out_sob;
        logic         out_eob;
        logic [7:0]   out_count;
        int           words_out;
        int           errors;
        int           plain_errors;

        tap_descrambler #(
            .W(W)
        ) dut (
            .clk      (clk),
            .rst_n    (rst_n),
            .in_valid (in_valid),
            .in_data  (in_data),
            .in_sob   (in_sob),
            .in_eob   (in_eob),
            .in_count (in_count),
            .out_valid(out_valid),
            .out_data (out_data),
            .out_sob  (out_sob),
            .out_eob  (out_eob),
            .out_count(out_count)
        );

        // Compare each output word with the reference and the framing with its input word
        always @(posedge clk) begin
            if (out_valid) begin
                for (int bit_index = 0; bit_index < W; bit_index++) begin
                    if (out_data[bit_index] !== reference[words_out * W + bit_index]) errors++;
                    if (words_out * W + bit_index >= 58 && out_data[bit_index] !== plain[words_out * W + bit_index]) begin
                        plain_errors++;
                    end
                end
                if (out_sob !== (words_out % 8 == 0) || out_eob !== (words_out % 8 == 7) || out_count !== 8'(words_out / 8)) begin
                    errors++;
                end
                words_out++;
            end
        end

        // Feed the line with random gaps
        task automatic feed();
            int words_in;
            words_out = 0;
            errors = 0;
            plain_errors = 0;
            words_in = 0;
            while (words_in < BITS / W) begin
                @(negedge clk);
                in_valid = ($urandom % 4 != 0);
                if (in_valid) begin
                    for (int bit_index = 0; bit_index < W; bit_index++) in_data[bit_index] = line[words_in * W + bit_index];
                    if (bad && words_in == 77) in_data[3] = !in_data[3];
                    in_sob = (words_in % 8 == 0);
                    in_eob = (words_in % 8 == 7);
                    in_count = 8'(words_in / 8);
                    words_in++;
                end
            end
            @(negedge clk);
            in_valid = 1'b0;
            repeat (3) @(negedge clk);
        endtask
    end

    task automatic check(input string name, input int words, input int errors, input int plain_errors);
        if (words > 0 && errors == 0 && plain_errors == 0) begin
            passed++;
            $display("PASS %s (%0d words)", name, words);
        end else begin
            failed++;
            $display("FAIL %s: %0d words, %0d reference errors, %0d plain errors", name, words, errors, plain_errors);
        end
    endtask

    task automatic reset();
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        bad = $test$plusargs("bad");
        $display("descrambler%s", bad ? ", bad input" : "");
        for (int start = 0; start < 2; start++) begin
            scramble(start == 1);
            descramble_reference();
            reset();
            g_width[0].feed();
            check($sformatf("64 bits a cycle, %s scrambler start", start ? "random" : "zero"), g_width[0].words_out,
                  g_width[0].errors, g_width[0].plain_errors);
            reset();
            g_width[1].feed();
            check($sformatf("32 bits a cycle, %s scrambler start", start ? "random" : "zero"), g_width[1].words_out,
                  g_width[1].errors, g_width[1].plain_errors);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
