// Record output port
module tap_record_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fwd_record_en,
    input  logic        rev_record_en,

    input  logic        rb_valid,
    input  logic [63:0] rb_data,
    input  logic [15:0] rb_tag,
    output logic        cr_return,

    input  logic        rv_valid,
    output logic        rv_ready,
    input  logic [31:0] rv_data,
    input  logic [15:0] rv_tag,

    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec_data,
    output logic [15:0] rec_tag
);

    // Credits held by the release engine equal this depth
    localparam int FIFO_DEPTH = 6;

    logic [79:0] fifo_entry [FIFO_DEPTH];
    logic [2:0]  fifo_write;
    logic [2:0]  fifo_read;
    logic [2:0]  fifo_count;
    logic        fifo_head_valid;
    logic [63:0] fifo_head_data;
    logic [15:0] fifo_head_tag;
    logic        fifo_pop;

    logic        owner_valid;
    logic        owner_reverse;
    logic        owner_discard;
    logic        last_reverse;
    logic        pick_forward;
    logic        pick_reverse;
    logic        discard;
    logic        port_accept;
    logic        move;
    logic        move_last;
    logic        push;
    logic [63:0] push_data;
    logic [15:0] push_tag;

    logic        skid_valid;
    logic [63:0] skid_data;
    logic [15:0] skid_tag;
    logic        port_load;

    // Output FIFO for forward beats
    assign fifo_head_valid = (fifo_count != 3'd0);
    assign fifo_head_data = fifo_entry[fifo_read][63:0];
    assign fifo_head_tag = fifo_entry[fifo_read][79:64];

    always_ff @(posedge clk) begin
        if (rb_valid) begin
            fifo_entry[fifo_write] <= {rb_tag, rb_data};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 3'd0;
            fifo_read <= 3'd0;
            fifo_count <= 3'd0;
        end else begin
            if (rb_valid) begin
                fifo_write <= (fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
            end
            if (fifo_pop) begin
                fifo_read <= (fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + 3'(rb_valid) - 3'(fifo_pop);
        end
    end

    // Pick a direction at record boundaries, round robin
    assign pick_forward = owner_valid ? !owner_reverse : (fifo_head_valid && (!rv_valid || last_reverse));
    assign pick_reverse = owner_valid ? owner_reverse : (rv_valid && (!fifo_head_valid || !last_reverse));
    assign discard = owner_valid ? owner_discard : (pick_forward ? !fwd_record_en : !rev_record_en);

    // Move one beat when the port has room or the record is discarded
    assign port_accept = !skid_valid;
    assign fifo_pop = pick_forward && fifo_head_valid && (port_accept || discard);
    assign rv_ready = pick_reverse && (port_accept || discard);
    assign move = fifo_pop || (rv_ready && rv_valid);
    assign move_last = pick_forward ? fifo_head_tag[5] : rv_tag[5];
    assign push = move && !discard;
    assign push_data = pick_forward ? fifo_head_data : {32'd0, rv_data};
    assign push_tag = pick_forward ? fifo_head_tag : rv_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owner_valid <= 1'b0;
            owner_reverse <= 1'b0;
            owner_discard <= 1'b0;
            last_reverse <= 1'b0;
        end else if (move) begin
            owner_valid <= !move_last;
            owner_reverse <= pick_reverse;
            owner_discard <= discard;
            if (move_last) begin
                last_reverse <= pick_reverse;
            end
        end
    end

    // Return a credit for every forward beat that leaves the FIFO
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cr_return <= 1'b0;
        end else begin
            cr_return <= fifo_pop;
        end
    end

    // Skid buffer, the only load on rec_ready
    assign port_load = !rec_valid || rec_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
            rec_tag <= 16'd0;
            skid_valid <= 1'b0;
        end else if (port_load) begin
            if (skid_valid) begin
                rec_valid <= 1'b1;
                rec_data <= skid_data;
                rec_tag <= skid_tag;
                skid_valid <= 1'b0;
            end else begin
                rec_valid <= push;
                if (push) begin
                    rec_data <= push_data;
                    rec_tag <= push_tag;
                end
            end
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!port_load && push) begin
            skid_data <= push_data;
            skid_tag <= push_tag;
        end
    end

    // Keep the latency and credit checks out of synthesis, which does not read assertions
`ifdef VERILATOR
    logic        check_arrived;
    logic        check_moved;
    logic [79:0] check_beat [2];

    // Judge nothing before the first reset has acted, because a random start can leave rst_n high at first
    logic        reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    // Check the second half of the release latency: a forward beat that finds the FIFO empty, and the port
    // free in the next cycle, is on rec_data two cycles after the gather register
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        check_arrived <= rst_n && rb_valid && !fifo_head_valid;
        check_beat[0] <= {rb_tag, rb_data};
        check_moved <= rst_n && check_arrived && pick_forward && port_accept && port_load && !discard;
        check_beat[1] <= check_beat[0];
        if (reset_seen && rst_n && check_moved) begin
            gather_to_port: assert (rec_valid && {rec_tag, rec_data} == check_beat[1]);
        end
        if (reset_seen && rst_n && rb_valid) begin
            fifo_room: assert ((fifo_count != 3'(FIFO_DEPTH)) || fifo_pop);
        end
    end
`endif

endmodule
