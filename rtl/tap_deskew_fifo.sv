// Deskew lane FIFO
module tap_deskew_fifo #(
    parameter int DEPTH = 20
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        push,
    input  logic [32:0] push_data,
    input  logic        pop,
    output logic        head_valid,
    output logic [32:0] head_data,
    output logic        full
);

    logic [32:0] entry [0:DEPTH-1];
    logic [4:0]  fill;
    logic [4:0]  write_slot;
    logic        accept;

    // Keep the head in entry 0 and shift on every pop
    // A word pushed into a full FIFO without a pop is lost, which cuts its block.
    assign head_valid = fill != 5'd0;
    assign head_data = entry[0];
    assign full = fill == 5'(DEPTH);
    assign accept = push && (!full || pop);
    assign write_slot = pop ? fill - 5'd1 : fill;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (accept && write_slot == 5'(slot)) begin
                entry[slot] <= push_data;
            end else if (pop && slot < DEPTH - 1) begin
                entry[slot] <= entry[(slot + 1) % DEPTH];
            end
        end
    end

    // Count the words held
    always_ff @(posedge clk) begin
        if (clear) begin
            fill <= 5'd0;
        end else begin
            fill <= fill + {4'd0, accept} - {4'd0, pop};
        end
    end

endmodule
