// Lane clock and word driver
module tap_tb_lane (
    output logic        clk,
    output logic [31:0] data
);

    localparam int DEPTH = 16384;

    logic [31:0] words [DEPTH];
    int          count = 0;
    longint      period_ps = 2000;
    longint      first_edge_ps = 0;
    bit          started = 0;
    bit          enabled = 1;
    bit          ran_out = 0;
    longint      edge_index = 0;

    initial begin
        clk = 1'b0;
        data = '0;
    end

    // Load the case's words for this lane
    task automatic load(input string path, input int words_expected);
        for (int i = 0; i < DEPTH; i++) begin
            words[i] = '0;
        end
        $readmemh(path, words);
        count = words_expected;
    endtask

    // Run the free-running clock and gate the pin while the lane is stopped
    initial begin
        realtime high_ns;
        realtime low_ns;
        realtime drive_ns;

        wait (started);
        high_ns = real'(period_ps / 2) / 1000.0;
        low_ns = real'(period_ps - period_ps / 2) / 1000.0;
        drive_ns = (high_ns > 0.6) ? 0.3 : high_ns / 2.0;
        #(real'(first_edge_ps) / 1000.0);

        forever begin
            clk = enabled;
            #(drive_ns);

            // Present word n after the n-th edge
            if (edge_index < longint'(count)) begin
                data = words[edge_index];
            end else begin
                data = '0;
                ran_out = 1;
            end
            edge_index = edge_index + 1;
            #(high_ns - drive_ns);

            clk = 1'b0;
            #(low_ns);
        end
    end

endmodule
