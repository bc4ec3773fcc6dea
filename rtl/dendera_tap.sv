// Dendera-TAP camera-link tap
module dendera_tap #(
    // Forward decoder symbols a cycle: 4 in the block, 8 in the derivative, whose design file defines
    // TAP_FWD_RS_SYMBOLS
`ifdef TAP_FWD_RS_SYMBOLS
    parameter int FWD_RS_SYMBOLS = `TAP_FWD_RS_SYMBOLS
`else
    parameter int FWD_RS_SYMBOLS = 4
`endif
) (
    // West: lane receivers
    input  logic        fck0,
    input  logic [31:0] fwd0_data,
    input  logic        fck0_rst_n,
    input  logic        fck1,
    input  logic [31:0] fwd1_data,
    input  logic        fck1_rst_n,
    input  logic        rck,
    input  logic [31:0] rev_data,
    input  logic        rck_rst_n,

    // East: core clock and record stream
    input  logic        cclk,
    input  logic        cclk_rst_n,
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [63:0] rec_data,
    output logic [15:0] rec_tag,

    // North: register port
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // South: test
    input  logic        test_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Clock roots
    logic cclk_root;
    logic fck0_root;
    logic fck1_root;
    logic rck_root;
    logic pclk_root;

    tap_clock_mux u_cclk_mux (.clk_func(cclk), .clk_test(test_clk), .test_mode(test_mode), .clk_out(cclk_root));
    tap_clock_mux u_fck0_mux (.clk_func(fck0), .clk_test(test_clk), .test_mode(test_mode), .clk_out(fck0_root));
    tap_clock_mux u_fck1_mux (.clk_func(fck1), .clk_test(test_clk), .test_mode(test_mode), .clk_out(fck1_root));
    tap_clock_mux u_rck_mux (.clk_func(rck), .clk_test(test_clk), .test_mode(test_mode), .clk_out(rck_root));
    tap_clock_mux u_pclk_mux (.clk_func(pclk), .clk_test(test_clk), .test_mode(test_mode), .clk_out(pclk_root));

    // Domain resets
    logic cclk_reset_n;
    logic fck0_reset_n;
    logic fck1_reset_n;
    logic rck_reset_n;
    logic pclk_reset_n;

    tap_reset_sync u_cclk_rst_sync (.clk(cclk_root), .rst_n_in(cclk_rst_n), .test_mode(test_mode), .rst_n_out(cclk_reset_n));
    tap_reset_sync u_fck0_rst_sync (.clk(fck0_root), .rst_n_in(fck0_rst_n), .test_mode(test_mode), .rst_n_out(fck0_reset_n));
    tap_reset_sync u_fck1_rst_sync (.clk(fck1_root), .rst_n_in(fck1_rst_n), .test_mode(test_mode), .rst_n_out(fck1_reset_n));
    tap_reset_sync u_rck_rst_sync (.clk(rck_root), .rst_n_in(rck_rst_n), .test_mode(test_mode), .rst_n_out(rck_reset_n));
    tap_reset_sync u_pclk_rst_sync (.clk(pclk_root), .rst_n_in(pclk_rst_n), .test_mode(test_mode), .rst_n_out(pclk_reset_n));

    // Lane configuration from the register file
    logic [3:0] fwd0_lock_markers;
    logic [3:0] fwd0_loss_markers;
    logic [3:0] fwd1_lock_markers;
    logic [3:0] fwd1_loss_markers;
    logic [3:0] rev_lock_markers;
    logic [3:0] rev_loss_markers;

    // Forward lane 0
    logic        fwd0_locked;
    logic        fwd0_ew_valid;
    logic [32:0] fwd0_ew_data;
    logic        fwd0_ew_block_drop;
    logic        fwd0_ew_lock_loss;
    logic [3:0]  fwd0_ew_level;
    logic        fwd0_ew_link_up;
    logic        fwd0_er_valid;
    logic [32:0] fwd0_er_data;
    logic        fwd0_er_block_drop;
    logic        fwd0_er_lock_loss;
    logic        fwd0_er_link_up;

    tap_lane_rx #(.BLOCK_WORDS(33)) u_fwd0_rx (
        .clk(fck0_root),
        .rst_n(fck0_reset_n),
        .lane_data(fwd0_data),
        .lock_markers(fwd0_lock_markers),
        .loss_markers(fwd0_loss_markers),
        .ew_link_up(fwd0_ew_link_up),
        .ew_level(fwd0_ew_level),
        .ew_valid(fwd0_ew_valid),
        .ew_data(fwd0_ew_data),
        .ew_block_drop(fwd0_ew_block_drop),
        .ew_lock_loss(fwd0_ew_lock_loss),
        .locked(fwd0_locked)
    );

    tap_elastic_buffer u_fwd0_eb (
        .wr_clk(fck0_root),
        .wr_rst_n(fck0_reset_n),
        .ew_valid(fwd0_ew_valid),
        .ew_data(fwd0_ew_data),
        .ew_block_drop(fwd0_ew_block_drop),
        .ew_lock_loss(fwd0_ew_lock_loss),
        .ew_level(fwd0_ew_level),
        .ew_link_up(fwd0_ew_link_up),
        .rd_clk(cclk_root),
        .rd_rst_n(cclk_reset_n),
        .er_valid(fwd0_er_valid),
        .er_data(fwd0_er_data),
        .er_block_drop(fwd0_er_block_drop),
        .er_lock_loss(fwd0_er_lock_loss),
        .er_link_up(fwd0_er_link_up)
    );

    // Forward lane 1
    logic        fwd1_locked;
    logic        fwd1_ew_valid;
    logic [32:0] fwd1_ew_data;
    logic        fwd1_ew_block_drop;
    logic        fwd1_ew_lock_loss;
    logic [3:0]  fwd1_ew_level;
    logic        fwd1_ew_link_up;
    logic        fwd1_er_valid;
    logic [32:0] fwd1_er_data;
    logic        fwd1_er_block_drop;
    logic        fwd1_er_lock_loss;
    logic        fwd1_er_link_up;

    tap_lane_rx #(.BLOCK_WORDS(33)) u_fwd1_rx (
        .clk(fck1_root),
        .rst_n(fck1_reset_n),
        .lane_data(fwd1_data),
        .lock_markers(fwd1_lock_markers),
        .loss_markers(fwd1_loss_markers),
        .ew_link_up(fwd1_ew_link_up),
        .ew_level(fwd1_ew_level),
        .ew_valid(fwd1_ew_valid),
        .ew_data(fwd1_ew_data),
        .ew_block_drop(fwd1_ew_block_drop),
        .ew_lock_loss(fwd1_ew_lock_loss),
        .locked(fwd1_locked)
    );

    tap_elastic_buffer u_fwd1_eb (
        .wr_clk(fck1_root),
        .wr_rst_n(fck1_reset_n),
        .ew_valid(fwd1_ew_valid),
        .ew_data(fwd1_ew_data),
        .ew_block_drop(fwd1_ew_block_drop),
        .ew_lock_loss(fwd1_ew_lock_loss),
        .ew_level(fwd1_ew_level),
        .ew_link_up(fwd1_ew_link_up),
        .rd_clk(cclk_root),
        .rd_rst_n(cclk_reset_n),
        .er_valid(fwd1_er_valid),
        .er_data(fwd1_er_data),
        .er_block_drop(fwd1_er_block_drop),
        .er_lock_loss(fwd1_er_lock_loss),
        .er_link_up(fwd1_er_link_up)
    );

    // Reverse lane
    logic        rev_locked;
    logic        rev_ew_valid;
    logic [32:0] rev_ew_data;
    logic        rev_ew_block_drop;
    logic        rev_ew_lock_loss;
    logic [3:0]  rev_ew_level;
    logic        rev_ew_link_up;
    logic        rev_er_valid;
    logic [32:0] rev_er_data;
    logic        rev_er_block_drop;
    logic        rev_er_lock_loss;
    logic        rev_er_link_up;

    tap_lane_rx #(.BLOCK_WORDS(65)) u_rev_rx (
        .clk(rck_root),
        .rst_n(rck_reset_n),
        .lane_data(rev_data),
        .lock_markers(rev_lock_markers),
        .loss_markers(rev_loss_markers),
        .ew_link_up(rev_ew_link_up),
        .ew_level(rev_ew_level),
        .ew_valid(rev_ew_valid),
        .ew_data(rev_ew_data),
        .ew_block_drop(rev_ew_block_drop),
        .ew_lock_loss(rev_ew_lock_loss),
        .locked(rev_locked)
    );

    tap_elastic_buffer u_rev_eb (
        .wr_clk(rck_root),
        .wr_rst_n(rck_reset_n),
        .ew_valid(rev_ew_valid),
        .ew_data(rev_ew_data),
        .ew_block_drop(rev_ew_block_drop),
        .ew_lock_loss(rev_ew_lock_loss),
        .ew_level(rev_ew_level),
        .ew_link_up(rev_ew_link_up),
        .rd_clk(cclk_root),
        .rd_rst_n(cclk_reset_n),
        .er_valid(rev_er_valid),
        .er_data(rev_er_data),
        .er_block_drop(rev_er_block_drop),
        .er_lock_loss(rev_er_lock_loss),
        .er_link_up(rev_er_link_up)
    );

    // Forward deskew and descrambler
    logic        dk_valid;
    logic [63:0] dk_data;
    logic        dk_sob;
    logic        dk_eob;
    logic [7:0]  dk_count;
    logic        dk_aligned;
    logic        dk_block_drop;

    tap_deskew u_deskew (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .er0_link_up(fwd0_er_link_up),
        .er0_valid(fwd0_er_valid),
        .er0_data(fwd0_er_data),
        .er1_link_up(fwd1_er_link_up),
        .er1_valid(fwd1_er_valid),
        .er1_data(fwd1_er_data),
        .dk_valid(dk_valid),
        .dk_data(dk_data),
        .dk_sob(dk_sob),
        .dk_eob(dk_eob),
        .dk_count(dk_count),
        .dk_aligned(dk_aligned),
        .dk_block_drop(dk_block_drop)
    );

    logic        fds_valid;
    logic [63:0] fds_data;
    logic        fds_sob;
    logic        fds_eob;
    logic [7:0]  fds_count;

    tap_descrambler #(.W(64)) u_fwd_descrambler (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .in_valid(dk_valid),
        .in_data(dk_data),
        .in_sob(dk_sob),
        .in_eob(dk_eob),
        .in_count(dk_count),
        .out_valid(fds_valid),
        .out_data(fds_data),
        .out_sob(fds_sob),
        .out_eob(fds_eob),
        .out_count(fds_count)
    );

    // Reverse framer and descrambler
    logic        fr_valid;
    logic [31:0] fr_data;
    logic        fr_sob;
    logic        fr_eob;
    logic [7:0]  fr_count;
    logic        fr_block_drop;

    tap_rev_framer #(.BLOCK_WORDS(64)) u_rev_framer (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .er_link_up(rev_er_link_up),
        .er_valid(rev_er_valid),
        .er_data(rev_er_data),
        .fr_valid(fr_valid),
        .fr_data(fr_data),
        .fr_sob(fr_sob),
        .fr_eob(fr_eob),
        .fr_count(fr_count),
        .fr_block_drop(fr_block_drop)
    );

    logic        rds_valid;
    logic [31:0] rds_data;
    logic        rds_sob;
    logic        rds_eob;
    logic [7:0]  rds_count;

    tap_descrambler #(.W(32)) u_rev_descrambler (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .in_valid(fr_valid),
        .in_data(fr_data),
        .in_sob(fr_sob),
        .in_eob(fr_eob),
        .in_count(fr_count),
        .out_valid(rds_valid),
        .out_data(rds_data),
        .out_sob(rds_sob),
        .out_eob(rds_eob),
        .out_count(rds_count)
    );

    // Forward decoder
    logic        fd_valid;
    logic [63:0] fd_data;
    logic [4:0]  fd_index;
    logic [1:0]  fd_status;
    logic [7:0]  fd_count;
    logic        fwd_drop_block;
    logic        fwd_block_done;
    logic        fwd_block_corrected;
    logic        fwd_block_uncorrectable;
    logic [3:0]  fwd_symbols_corrected;

    tap_rs_decoder_fwd #(.FWD_RS_SYMBOLS(FWD_RS_SYMBOLS)) u_fwd_decoder (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .in_valid(fds_valid),
        .in_data(fds_data),
        .in_sob(fds_sob),
        .in_eob(fds_eob),
        .in_count(fds_count),
        .out_valid(fd_valid),
        .out_data(fd_data),
        .out_index(fd_index),
        .out_status(fd_status),
        .out_count(fd_count),
        .drop_block(fwd_drop_block),
        .blk_done(fwd_block_done),
        .blk_corrected(fwd_block_corrected),
        .blk_uncorrectable(fwd_block_uncorrectable),
        .sym_corrected(fwd_symbols_corrected)
    );

    // Reverse decoder
    logic        rd_valid;
    logic [31:0] rd_data;
    logic [5:0]  rd_index;
    logic [1:0]  rd_status;
    logic [7:0]  rd_count;
    logic        rev_drop_block;
    logic        rev_block_done;
    logic        rev_block_corrected;
    logic        rev_block_uncorrectable;
    logic [3:0]  rev_symbols_corrected;

    tap_rs_decoder_rev u_rev_decoder (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .in_valid(rds_valid),
        .in_data(rds_data),
        .in_sob(rds_sob),
        .in_eob(rds_eob),
        .in_count(rds_count),
        .out_valid(rd_valid),
        .out_data(rd_data),
        .out_index(rd_index),
        .out_status(rd_status),
        .out_count(rd_count),
        .drop_block(rev_drop_block),
        .blk_done(rev_block_done),
        .blk_corrected(rev_block_corrected),
        .blk_uncorrectable(rev_block_uncorrectable),
        .sym_corrected(rev_symbols_corrected)
    );

    // Packet writer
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
    logic        fwd_header_error;
    logic        packet_cut;
    logic        no_slot;

    tap_packet_writer u_packet_writer (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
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
        .header_error(fwd_header_error),
        .pkt_cut(packet_cut),
        .no_slot(no_slot)
    );

    // Frame parser
    logic        vd_valid;
    logic        vd_ack;
    logic [7:0]  vd_seq;
    logic [1:0]  vd_attempt;
    logic        rw_valid;
    logic [31:0] rw_data;
    logic        rw_first;
    logic        rw_last;
    logic [5:0]  rw_length;
    logic [7:0]  rw_seq;
    logic [1:0]  rw_attempt;
    logic [1:0]  rw_status;
    logic        rw_abort;
    logic        rev_header_error;

    tap_frame_parser u_frame_parser (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .rd_index(rd_index),
        .rd_status(rd_status),
        .rd_count(rd_count),
        .vd_valid(vd_valid),
        .vd_ack(vd_ack),
        .vd_seq(vd_seq),
        .vd_attempt(vd_attempt),
        .rw_valid(rw_valid),
        .rw_data(rw_data),
        .rw_first(rw_first),
        .rw_last(rw_last),
        .rw_length(rw_length),
        .rw_seq(rw_seq),
        .rw_attempt(rw_attempt),
        .rw_status(rw_status),
        .rw_abort(rw_abort),
        .header_error(rev_header_error)
    );

    // Retransmission tracker
    logic [15:0] release_timeout;
    logic        rl_valid;
    logic        rl_ready;
    logic [10:0] rl_addr;
    logic [15:0] rl_tag;
    logic        rl_missing;
    logic [8:0]  rl_mdata;
    logic        cr_return;
    logic        rp_set;
    logic        stale;
    logic        tracker_dropped;
    logic [8:0]  missing;
    logic        inferred;
    logic        retransmission;

    tap_retx_tracker u_tracker (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .timeout(release_timeout),
        .alloc_valid(alloc_valid),
        .alloc_slot(alloc_slot),
        .alloc_take(alloc_take),
        .cp_valid(cp_valid),
        .cp_seq(cp_seq),
        .cp_attempt(cp_attempt),
        .cp_length(cp_length),
        .cp_slot(cp_slot),
        .cp_status(cp_status),
        .free_valid(free_valid),
        .free_slot(free_slot),
        .vd_valid(vd_valid),
        .vd_ack(vd_ack),
        .vd_seq(vd_seq),
        .vd_attempt(vd_attempt),
        .rl_valid(rl_valid),
        .rl_ready(rl_ready),
        .rl_addr(rl_addr),
        .rl_tag(rl_tag),
        .rl_missing(rl_missing),
        .rl_mdata(rl_mdata),
        .cr_return(cr_return),
        .rp_set(rp_set),
        .stale(stale),
        .dropped(tracker_dropped),
        .missing(missing),
        .inferred(inferred),
        .retransmission(retransmission)
    );

    // Reorder buffer
    logic        rb_valid;
    logic [63:0] rb_data;
    logic [15:0] rb_tag;

    tap_reorder_buffer u_reorder_buffer (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .wr_valid(wr_valid),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .rl_valid(rl_valid),
        .rl_ready(rl_ready),
        .rl_addr(rl_addr),
        .rl_tag(rl_tag),
        .rl_missing(rl_missing),
        .rl_mdata(rl_mdata),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .rb_tag(rb_tag)
    );

    // Reverse record buffer
    logic        rv_valid;
    logic        rv_ready;
    logic [31:0] rv_data;
    logic [15:0] rv_tag;
    logic        rev_frame_dropped;

    tap_rev_record_buffer u_rev_record_buffer (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .rw_valid(rw_valid),
        .rw_data(rw_data),
        .rw_first(rw_first),
        .rw_last(rw_last),
        .rw_length(rw_length),
        .rw_seq(rw_seq),
        .rw_attempt(rw_attempt),
        .rw_status(rw_status),
        .rw_abort(rw_abort),
        .rv_valid(rv_valid),
        .rv_ready(rv_ready),
        .rv_data(rv_data),
        .rv_tag(rv_tag),
        .frame_dropped(rev_frame_dropped)
    );

    // Record output
    logic fwd_record_en;
    logic rev_record_en;

    tap_record_out u_record_out (
        .clk(cclk_root),
        .rst_n(cclk_reset_n),
        .fwd_record_en(fwd_record_en),
        .rev_record_en(rev_record_en),
        .rb_valid(rb_valid),
        .rb_data(rb_data),
        .rb_tag(rb_tag),
        .cr_return(cr_return),
        .rv_valid(rv_valid),
        .rv_ready(rv_ready),
        .rv_data(rv_data),
        .rv_tag(rv_tag),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_data(rec_data),
        .rec_tag(rec_tag)
    );

    // Counter events
    logic       header_error;
    logic       dropped;
    logic [6:0] block_drop;
    logic [2:0] lock_loss;

    assign header_error = fwd_header_error | rev_header_error;
    assign dropped = tracker_dropped | packet_cut | no_slot;
    assign block_drop = {rev_drop_block, fwd_drop_block, fr_block_drop, dk_block_drop,
                         rev_er_block_drop, fwd1_er_block_drop, fwd0_er_block_drop};
    assign lock_loss = {rev_er_lock_loss, fwd1_er_lock_loss, fwd0_er_lock_loss};

    // Register file
    tap_regs u_regs (
        .pclk(pclk_root),
        .pclk_rst_n(pclk_reset_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .cclk(cclk_root),
        .cclk_rst_n(cclk_reset_n),
        .fwd_record_en(fwd_record_en),
        .rev_record_en(rev_record_en),
        .release_timeout(release_timeout),
        .deskew_aligned(dk_aligned),
        .rp_set(rp_set),
        .fwd_block_done(fwd_block_done),
        .fwd_block_corrected(fwd_block_corrected),
        .fwd_block_uncorrectable(fwd_block_uncorrectable),
        .fwd_symbols_corrected(fwd_symbols_corrected),
        .rev_block_done(rev_block_done),
        .rev_block_corrected(rev_block_corrected),
        .rev_block_uncorrectable(rev_block_uncorrectable),
        .header_error(header_error),
        .stale(stale),
        .dropped(dropped),
        .missing(missing),
        .inferred(inferred),
        .retransmission(retransmission),
        .block_drop(block_drop),
        .rev_frame_dropped(rev_frame_dropped),
        .lock_loss(lock_loss),
        .fck0(fck0_root),
        .fck0_rst_n(fck0_reset_n),
        .fwd0_lock_markers(fwd0_lock_markers),
        .fwd0_loss_markers(fwd0_loss_markers),
        .fwd0_locked(fwd0_locked),
        .fck1(fck1_root),
        .fck1_rst_n(fck1_reset_n),
        .fwd1_lock_markers(fwd1_lock_markers),
        .fwd1_loss_markers(fwd1_loss_markers),
        .fwd1_locked(fwd1_locked),
        .rck(rck_root),
        .rck_rst_n(rck_reset_n),
        .rev_lock_markers(rev_lock_markers),
        .rev_loss_markers(rev_loss_markers),
        .rev_locked(rev_locked)
    );

    // Scan chains are stitched in layout; the outputs stand here for the port list
    assign scan_out = '0;

endmodule
