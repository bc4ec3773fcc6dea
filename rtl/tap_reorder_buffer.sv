// Forward reorder buffer
module tap_reorder_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        wr_valid,
    input  logic [10:0] wr_addr,
    input  logic [63:0] wr_data,

    input  logic        rl_valid,
    output logic        rl_ready,
    input  logic [10:0] rl_addr,
    input  logic [15:0] rl_tag,
    input  logic        rl_missing,
    input  logic [8:0]  rl_mdata,

    output logic        rb_valid,
    output logic [63:0] rb_data,
    output logic [15:0] rb_tag
);

    logic        release_valid;
    logic [10:0] release_addr;
    logic [15:0] release_tag;
    logic        release_missing;
    logic [8:0]  release_mdata;
    logic        conflict;
    logic        release_go;

    logic [7:0]  bank_ce;
    logic [7:0]  bank_we;
    logic [7:0]  bank_row [8];
    logic [63:0] bank_rdata [8];

    logic        read_valid;
    logic [7:0]  read_select;
    logic [15:0] read_tag;
    logic [8:0]  read_mdata;
    logic [63:0] gather;

    // Hold the release while a write owns its bank
    assign conflict = release_valid && !release_missing && wr_valid && (wr_addr[2:0] == release_addr[2:0]);
    assign rl_ready = !conflict;
    assign release_go = release_valid && !conflict;

    // Release address register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else if (rl_ready) begin
            release_valid <= rl_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rl_ready && rl_valid) begin
            release_addr <= rl_addr;
            release_tag <= rl_tag;
            release_missing <= rl_missing;
            release_mdata <= rl_mdata;
        end
    end

    // Banks, write before read
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic write_hit;
        logic read_hit;

        assign write_hit = wr_valid && (wr_addr[2:0] == 3'(b));
        assign read_hit = release_go && !release_missing && (release_addr[2:0] == 3'(b));
        assign bank_ce[b] = write_hit || read_hit;
        assign bank_we[b] = write_hit;
        assign bank_row[b] = write_hit ? wr_addr[10:3] : release_addr[10:3];

        tap_sram_256x64 u_bank (
            .clk(clk),
            .ce(bank_ce[b]),
            .we(bank_we[b]),
            .addr(bank_row[b]),
            .wdata(wr_data),
            .rdata(bank_rdata[b])
        );
    end

    // Register the gather select while the banks read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= release_go;
        end
    end

    always_ff @(posedge clk) begin
        if (release_go) begin
            read_select <= release_missing ? 8'h00 : (8'h01 << release_addr[2:0]);
            read_tag <= release_tag;
            read_mdata <= release_missing ? release_mdata : 9'd0;
        end
    end

    // Gather the banks with a one-hot AND-OR
    always_comb begin
        gather = {55'd0, read_mdata};
        for (int b = 0; b < 8; b++) begin
            gather = gather | (bank_rdata[b] & {64{read_select[b]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
        end else begin
            rb_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            rb_data <= gather;
            rb_tag <= read_tag;
        end
    end

    // Keep the latency check out of synthesis, which does not read assertions
`ifdef VERILATOR
    logic        check_go [2];
    logic [15:0] check_tag [2];

    // Judge nothing before the first reset has acted, because a random start can leave rst_n high at first
    logic        reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    // Check the first half of the release latency: release_addr to the gather register in two cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        check_go[0] <= rst_n && release_go;
        check_tag[0] <= release_tag;
        check_go[1] <= rst_n && check_go[0];
        check_tag[1] <= check_tag[0];
        if (reset_seen && rst_n && check_go[1]) begin
            release_to_gather: assert (rb_valid && rb_tag == check_tag[1]);
        end
    end
`endif

endmodule
