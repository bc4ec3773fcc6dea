// Synchronizer model with random resolution
`timescale 1ns / 1ps
module tap_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] sync_stage1;
    logic [WIDTH-1:0] sync_stage2;
    logic [WIDTH-1:0] late;
    logic [WIDTH-1:0] d_last = '0;
    realtime          changed [WIDTH];

    // Note when each bit last changed
    always @(d) begin
        for (int index = 0; index < WIDTH; index++) begin
            if (d[index] !== d_last[index]) changed[index] = $realtime;
        end
        d_last = d;
    end

    // Let a bit that changed just before the edge settle to its old value at random, as a metastable stage may
    always @(posedge clk) begin
        if (!rst_n) begin
            sync_stage1 <= '0;
            sync_stage2 <= '0;
            late <= '0;
        end else begin
            for (int index = 0; index < WIDTH; index++) begin
                if (d[index] !== sync_stage1[index] && !late[index] && $realtime - changed[index] < 0.3
                    && ($urandom % 2 == 1)) begin
                    late[index] <= 1'b1;
                end else begin
                    sync_stage1[index] <= d[index];
                    late[index] <= 1'b0;
                end
            end
            sync_stage2 <= sync_stage1;
        end
    end

    assign q = sync_stage2;

endmodule
