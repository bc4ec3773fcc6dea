// Retransmission tracker
module tap_retx_tracker (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] timeout,

    output logic        alloc_valid,
    output logic [6:0]  alloc_slot,
    input  logic        alloc_take,

    input  logic        cp_valid,
    input  logic [7:0]  cp_seq,
    input  logic [1:0]  cp_attempt,
    input  logic [4:0]  cp_length,
    input  logic [6:0]  cp_slot,
    input  logic [1:0]  cp_status,
    input  logic        free_valid,
    input  logic [6:0]  free_slot,

    input  logic        vd_valid,
    input  logic        vd_ack,
    input  logic [7:0]  vd_seq,
    input  logic [1:0]  vd_attempt,

    output logic        rl_valid,
    input  logic        rl_ready,
    output logic [10:0] rl_addr,
    output logic [15:0] rl_tag,
    output logic        rl_missing,
    output logic [8:0]  rl_mdata,
    input  logic        cr_return,

    output logic        rp_set,
    output logic        stale,
    output logic        dropped,
    output logic [8:0]  missing,
    output logic        inferred,
    output logic        retransmission
);

    localparam int SLOTS = 68;
    // One credit for each entry of the record output's FIFO
    localparam int CREDITS = 6;

    localparam logic [2:0] EMPTY = 3'd0;
    localparam logic [2:0] HELD = 3'd1;
    localparam logic [2:0] NAKED = 3'd2;
    localparam logic [2:0] DELIVERED = 3'd3;
    localparam logic [2:0] ACKED_MISSING = 3'd4;

    // Copy rule on an entry or the pending image
    function automatic logic copy_takes(input logic [2:0] state, input logic [1:0] held, input logic [1:0] attempt);
        return (state == EMPTY) || (((state == HELD) || (state == NAKED)) && (attempt > held));
    endfunction

    // Verdict rule: new state, new attempt, held slot freed, stale
    function automatic logic [6:0] verdict_rule(input logic [2:0] state, input logic [1:0] held, input logic ack,
            input logic [1:0] attempt);
        logic [2:0] next_state;
        logic [1:0] next_attempt;
        logic       free_held;
        logic       is_stale;
        next_state = state;
        next_attempt = held;
        free_held = 1'b0;
        is_stale = 1'b0;
        if (state == EMPTY) begin
            next_state = ack ? ACKED_MISSING : NAKED;
            next_attempt = attempt;
        end else if ((state == HELD) && (attempt == held)) begin
            next_state = ack ? DELIVERED : NAKED;
            free_held = !ack;
        end else if (((state == HELD) || (state == NAKED)) && (attempt > held)) begin
            next_state = ack ? ACKED_MISSING : NAKED;
            next_attempt = attempt;
            free_held = (state == HELD);
        end else begin
            is_stale = 1'b1;
        end
        return {next_state, next_attempt, free_held, is_stale};
    endfunction

    // Class of a distance from rp: window, overrun, stale, at rp, and the forced count an overrun asks for
    function automatic logic [10:0] distance_class(input logic [7:0] distance);
        return {distance[7:6] == 2'b00, distance[7:6] == 2'b01, distance[7], distance == 8'd0,
            {1'b0, distance[5:0]} + 7'd1};
    endfunction

    // Window state
    logic [7:0]  rp;
    logic [2:0]  entry_state [64];
    logic [1:0]  entry_attempt [64];
    logic [6:0]  entry_slot [64];
    logic        pend_valid;
    logic [7:0]  pend_seq;
    logic [7:0]  pend_distance;
    logic        pend_in_window;
    logic        pend_at_rp;
    logic [2:0]  pend_state;
    logic [1:0]  pend_attempt;
    logic [6:0]  pend_slot;
    logic [4:0]  pend_length;
    logic [1:0]  pend_status;
    logic        pend_from_copy;
    logic        pend_from_verdict;
    logic [6:0]  force_held;
    logic [6:0]  force_by_copy;
    logic [6:0]  force_by_verdict;
    logic [6:0]  force_by_event;
    logic [1:0]  stale_zero;
    logic        flushing;
    logic        gap;
    logic [7:0]  wait_cycles;
    logic [15:0] wait_units;
    logic        committed;
    logic        loaded;

    // Register the inputs with their distances and matches, computed a cycle ahead against every value that rp
    // and the pending number can take in the next cycle
    logic        copy_valid;
    logic [7:0]  copy_seq;
    logic [1:0]  copy_attempt;
    logic [4:0]  copy_length;
    logic [6:0]  copy_slot;
    logic [1:0]  copy_status;
    logic [63:0] copy_select;
    logic [7:0]  copy_from_rp;
    logic [7:0]  copy_from_next;
    logic [7:0]  copy_from_load;
    logic [10:0] copy_class_rp;
    logic [10:0] copy_class_next;
    logic [10:0] copy_class_load;
    logic        copy_on_pend;
    logic        copy_on_copy;
    logic        copy_on_verdict;
    logic        verdict_valid;
    logic        verdict_ack;
    logic [7:0]  verdict_seq;
    logic [1:0]  verdict_attempt;
    logic [63:0] verdict_select;
    logic [7:0]  verdict_from_rp;
    logic [7:0]  verdict_from_next;
    logic [7:0]  verdict_from_load;
    logic [7:0]  verdict_from_copy;
    logic [10:0] verdict_class_rp;
    logic [10:0] verdict_class_next;
    logic [10:0] verdict_class_load;
    logic [10:0] verdict_class_copy;
    logic        verdict_on_pend;
    logic        verdict_on_copy;
    logic        verdict_on_verdict;
    logic        verdict_on_new_copy;
    logic        verdict_same_index;
    logic [6:0]  rule_on_copy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            copy_valid <= cp_valid;
            verdict_valid <= vd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cp_valid) begin
            copy_seq <= cp_seq;
            copy_attempt <= cp_attempt;
            copy_length <= cp_length;
            copy_slot <= cp_slot;
            copy_status <= cp_status;
            copy_select <= 64'd1 << cp_seq[5:0];
            copy_from_rp <= cp_seq - rp;
            copy_from_next <= cp_seq - rp - 8'd1;
            copy_from_load <= cp_seq - copy_seq;
            copy_class_rp <= distance_class(cp_seq - rp);
            copy_class_next <= distance_class(cp_seq - rp - 8'd1);
            copy_class_load <= distance_class(cp_seq - copy_seq);
            copy_on_pend <= (cp_seq == pend_seq);
            copy_on_copy <= (cp_seq == copy_seq);
            copy_on_verdict <= (cp_seq == verdict_seq);
        end
        if (vd_valid) begin
            verdict_ack <= vd_ack;
            verdict_seq <= vd_seq;
            verdict_attempt <= vd_attempt;
            verdict_select <= 64'd1 << vd_seq[5:0];
            verdict_from_rp <= vd_seq - rp;
            verdict_from_next <= vd_seq - rp - 8'd1;
            verdict_from_load <= vd_seq - copy_seq;
            verdict_from_copy <= vd_seq - cp_seq;
            verdict_class_rp <= distance_class(vd_seq - rp);
            verdict_class_next <= distance_class(vd_seq - rp - 8'd1);
            verdict_class_load <= distance_class(vd_seq - copy_seq);
            verdict_class_copy <= distance_class(vd_seq - cp_seq);
            verdict_on_pend <= (vd_seq == pend_seq);
            verdict_on_copy <= (vd_seq == copy_seq);
            verdict_on_verdict <= (vd_seq == verdict_seq);
            verdict_on_new_copy <= (vd_seq == cp_seq);
            verdict_same_index <= cp_valid && (vd_seq[5:0] == cp_seq[5:0]);
            rule_on_copy <= verdict_rule(HELD, cp_attempt, vd_ack, vd_attempt);
        end
    end

    // Release engine
    logic        read_valid;
    logic [7:0]  read_seq;
    logic [6:0]  read_slot;
    logic [10:0] read_base;
    logic        read_inferred;
    logic        queued_valid;
    logic [7:0]  queued_seq;
    logic [6:0]  queued_slot;
    logic [10:0] queued_base;
    logic        queued_inferred;
    logic [4:0]  queued_length;
    logic [1:0]  queued_status;
    logic [1:0]  queued_attempt;
    logic        stream_active;
    logic        stream_first;
    logic [7:0]  stream_seq;
    logic [6:0]  stream_slot;
    logic [10:0] stream_addr;
    logic        stream_inferred;
    logic [4:0]  stream_left;
    logic [1:0]  stream_status;
    logic [1:0]  stream_attempt;
    logic [9:0]  run_count;
    logic [7:0]  run_start;
    logic [7:0]  gap_count;
    logic        run_grew;
    logic [2:0]  credits;
    logic [6:0]  rl_slot;
    logic        rl_packet_last;
    logic        read_out_valid;
    logic [6:0]  read_out_slot;

    // Sequence table and its write register
    logic        table_write;
    logic [5:0]  table_write_index;
    logic [8:0]  table_write_data;
    logic        table_ce;
    logic [5:0]  table_addr;
    logic [27:0] table_rdata;

    // Free map; the offered slot is kept out of it
    logic [SLOTS-1:0] free_map;

    // Pick the distances that hold in this cycle
    logic [7:0]  copy_distance;
    logic [7:0]  verdict_distance;
    logic [10:0] copy_class;
    logic [10:0] verdict_class;
    logic        copy_load;
    logic        copy_active;
    logic        copy_hit_pending;
    logic        verdict_pending_seq_match;

    assign copy_load = copy_valid && !flushing && !rp_set && (copy_attempt == 2'd0);
    assign copy_active = copy_valid && !flushing && rp_set;

    always_comb begin
        if (loaded) begin
            copy_distance = copy_from_load;
            copy_class = copy_class_load;
        end else if (committed) begin
            copy_distance = copy_from_next;
            copy_class = copy_class_next;
        end else begin
            copy_distance = copy_from_rp;
            copy_class = copy_class_rp;
        end
        if (copy_load) begin
            verdict_distance = verdict_from_copy;
            verdict_class = verdict_class_copy;
        end else if (loaded) begin
            verdict_distance = verdict_from_load;
            verdict_class = verdict_class_load;
        end else if (committed) begin
            verdict_distance = verdict_from_next;
            verdict_class = verdict_class_next;
        end else begin
            verdict_distance = verdict_from_rp;
            verdict_class = verdict_class_rp;
        end
        if (pend_from_copy) begin
            copy_hit_pending = copy_active && pend_valid && copy_on_copy;
            verdict_pending_seq_match = verdict_on_copy;
        end else if (pend_from_verdict) begin
            copy_hit_pending = copy_active && pend_valid && copy_on_verdict;
            verdict_pending_seq_match = verdict_on_verdict;
        end else begin
            copy_hit_pending = copy_active && pend_valid && copy_on_pend;
            verdict_pending_seq_match = verdict_on_pend;
        end
    end

    // Read the entries through one-hot selects
    logic [2:0]  copy_entry_state;
    logic [1:0]  copy_entry_attempt;
    logic [6:0]  copy_entry_slot;
    logic [2:0]  verdict_entry_state;
    logic [1:0]  verdict_entry_attempt;
    logic [6:0]  verdict_entry_slot;
    logic [63:0] rp_select;
    logic [2:0]  rp_state;
    logic [6:0]  rp_slot;
    logic [63:0] occupied;


    always_comb begin
        copy_entry_state = '0;
        copy_entry_attempt = '0;
        copy_entry_slot = '0;
        verdict_entry_state = '0;
        verdict_entry_attempt = '0;
        verdict_entry_slot = '0;
        rp_state = '0;
        rp_slot = '0;
        for (int i = 0; i < 64; i++) begin
            copy_entry_state = copy_entry_state | (entry_state[i] & {3{copy_select[i]}});
            copy_entry_attempt = copy_entry_attempt | (entry_attempt[i] & {2{copy_select[i]}});
            copy_entry_slot = copy_entry_slot | (entry_slot[i] & {7{copy_select[i]}});
            verdict_entry_state = verdict_entry_state | (entry_state[i] & {3{verdict_select[i]}});
            verdict_entry_attempt = verdict_entry_attempt | (entry_attempt[i] & {2{verdict_select[i]}});
            verdict_entry_slot = verdict_entry_slot | (entry_slot[i] & {7{verdict_select[i]}});
            rp_state = rp_state | (entry_state[i] & {3{rp_select[i]}});
            rp_slot = rp_slot | (entry_slot[i] & {7{rp_select[i]}});
            occupied[i] = (entry_state[i] != EMPTY) && !rp_select[i];
        end
    end

    // Apply the copy
    logic        copy_in_window;
    logic        copy_in_overrun;
    logic        copy_in_stale;
    logic        copy_take_entry;
    logic        copy_take_pending;
    logic        copy_new_pending;
    logic        copy_pending_busy;
    logic        copy_replace_entry;
    logic        copy_replace_pending;
    logic        copy_stale;
    logic        copy_dropped;
    logic        copy_free;
    logic [6:0]  copy_free_slot;
    logic        reload;

    assign copy_in_window = copy_active && !copy_hit_pending && copy_class[10];
    assign copy_in_overrun = copy_active && !copy_hit_pending && copy_class[9];
    assign copy_in_stale = copy_active && copy_class[8];

    // Let every entry apply the copy rule to its own state, so that the write does not wait for the entry read
    logic [63:0] copy_take_at;
    logic [63:0] copy_writes;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            copy_take_at[i] = copy_select[i] && copy_takes(entry_state[i], entry_attempt[i], copy_attempt);
            copy_writes[i] = (copy_in_window && copy_take_at[i]) || (copy_load && copy_select[i]);
        end
    end

    assign copy_take_entry = copy_load || (copy_in_window && (|copy_take_at));
    assign copy_replace_entry = copy_in_window && (copy_entry_state == HELD) && (copy_attempt > copy_entry_attempt);
    assign copy_take_pending = copy_hit_pending && copy_takes(pend_state, pend_attempt, copy_attempt);
    assign copy_replace_pending = copy_hit_pending && (pend_state == HELD) && (copy_attempt > pend_attempt);
    // The pending register takes a new overrun copy when the old image drains in this very cycle
    assign copy_new_pending = copy_in_overrun && (!pend_valid || pend_in_window);
    assign copy_pending_busy = copy_in_overrun && !copy_new_pending;
    assign reload = copy_in_stale && (copy_attempt == 2'd0) && (stale_zero == 2'd3);

    assign copy_stale = (copy_valid && !flushing && !rp_set && (copy_attempt != 2'd0)) || copy_in_stale
        || (copy_in_window && !copy_take_entry) || (copy_hit_pending && !copy_take_pending);
    assign copy_dropped = (copy_valid && flushing) || copy_pending_busy;
    assign copy_free = copy_stale || copy_dropped || copy_replace_entry || copy_replace_pending;

    always_comb begin
        if (copy_replace_entry) begin
            copy_free_slot = copy_entry_slot;
        end else if (copy_replace_pending) begin
            copy_free_slot = pend_slot;
        end else begin
            copy_free_slot = copy_slot;
        end
    end

    // Drain the pending image once its number is in the window and the table port is free
    logic drain_now;

    assign drain_now = pend_valid && pend_in_window && !reload && !copy_take_entry;

    // Apply the verdict after the copy
    logic        verdict_active;
    logic        verdict_hit_old;
    logic        verdict_hit_new;
    logic        verdict_in_window;
    logic        verdict_in_overrun;
    logic [2:0]  old_state;
    logic [1:0]  old_attempt;
    logic [6:0]  old_slot;
    logic [4:0]  old_length;
    logic [1:0]  old_status;
    logic [6:0]  target_slot;
    logic [1:0]  verdict_result;
    logic        verdict_free_held;
    logic        verdict_is_stale;
    logic        verdict_changes;
    logic        verdict_new_pending;
    logic        verdict_pending_busy;
    logic        verdict_stale;
    logic        verdict_dropped;

    // A reload in this cycle cancels the verdict's effects, gated where they are written, not here
    assign verdict_active = verdict_valid && !flushing && (rp_set || copy_load);
    assign verdict_hit_old = verdict_active && pend_valid && verdict_pending_seq_match;
    assign verdict_hit_new = verdict_active && copy_new_pending && verdict_on_new_copy;
    assign verdict_in_window = verdict_active && !verdict_hit_old && !verdict_hit_new && verdict_class[10];
    assign verdict_in_overrun = verdict_active && !verdict_hit_old && !verdict_hit_new && verdict_class[9];

    // Old pending image after the copy
    always_comb begin
        if (copy_take_pending) begin
            old_state = HELD;
            old_attempt = copy_attempt;
            old_slot = copy_slot;
            old_length = copy_length;
            old_status = copy_status;
        end else begin
            old_state = pend_state;
            old_attempt = pend_attempt;
            old_slot = pend_slot;
            old_length = pend_length;
            old_status = pend_status;
        end
    end

    // Evaluate the verdict both on the state before this cycle and on the copy's result, which is known from
    // the inputs alone and computed with them, then choose late; the entry and the pending image apart
    logic [6:0]  entry_rule;
    logic [6:0]  pend_rule;
    logic [1:0]  entry_result;
    logic [6:0]  pend_result;

    assign entry_rule = verdict_rule(verdict_entry_state, verdict_entry_attempt, verdict_ack, verdict_attempt);
    assign pend_rule = verdict_rule(pend_state, pend_attempt, verdict_ack, verdict_attempt);
    assign entry_result = (verdict_same_index && copy_take_entry) ? rule_on_copy[1:0] : entry_rule[1:0];
    assign pend_result = (verdict_hit_new || copy_take_pending) ? rule_on_copy : pend_rule;

    always_comb begin
        if (verdict_hit_old || verdict_hit_new) begin
            verdict_result = pend_result[1:0];
        end else begin
            verdict_result = entry_result;
        end
        if (verdict_hit_new || (verdict_hit_old && copy_take_pending) || (verdict_same_index && copy_take_entry)) begin
            target_slot = copy_slot;
        end else if (verdict_hit_old) begin
            target_slot = pend_slot;
        end else begin
            target_slot = verdict_entry_slot;
        end
    end

    assign verdict_free_held = verdict_result[1];
    assign verdict_is_stale = verdict_result[0];
    assign verdict_changes = (verdict_hit_old || verdict_hit_new || verdict_in_window) && !verdict_is_stale;
    assign verdict_new_pending = verdict_in_overrun && !copy_new_pending && (!pend_valid || drain_now);
    assign verdict_pending_busy = verdict_in_overrun && !verdict_new_pending;
    assign verdict_stale = (verdict_valid && (!verdict_active || reload))
        || (verdict_active && !verdict_hit_old && !verdict_hit_new && verdict_class[8])
        || ((verdict_hit_old || verdict_hit_new || verdict_in_window) && verdict_is_stale);
    assign verdict_dropped = verdict_pending_busy && !reload;

    // Pick the number at rp for release
    logic        forced;
    logic        rp_blocked;
    logic        rp_packet;
    logic        rp_missing;
    logic        engine_idle;
    logic        commit_packet;
    logic        commit_missing;
    logic        commit;

    assign rp_blocked = (copy_valid && copy_class[7]) || (verdict_valid && verdict_class[7])
        || (pend_valid && pend_at_rp);
    assign rp_packet = (rp_state == DELIVERED) || ((rp_state == HELD) && forced);
    assign rp_missing = (rp_state == ACKED_MISSING) || (((rp_state == EMPTY) || (rp_state == NAKED)) && forced);
    assign engine_idle = !read_valid && !queued_valid && !stream_active;
    // Hold commits until a gap left by a reload has joined the run, so that it keeps its place in the order
    assign commit_packet = rp_set && !rp_blocked && rp_packet && !table_write && (gap_count == 8'd0)
        && ({1'b0, read_valid} + {1'b0, queued_valid} + {1'b0, stream_active} < 2'd2);
    assign commit_missing = rp_set && !rp_blocked && rp_missing && engine_idle && (gap_count == 8'd0)
        && (run_count < 10'd256);
    assign commit = commit_packet || commit_missing;

    // Keep the forced count as a held part and the raises of the last cycle, all counted from rp
    logic        wait_expired;
    logic        timeout_force;
    logic [6:0]  force_copy;
    logic [6:0]  force_verdict;
    logic [6:0]  force_event;
    logic [6:0]  force_now;

    assign forced = (force_held != 7'd0) || (force_by_copy != 7'd0) || (force_by_verdict != 7'd0)
        || (force_by_event != 7'd0);
    assign wait_expired = (timeout != 16'd0) && (wait_units >= timeout);
    assign timeout_force = rp_set && !flushing && wait_expired && !rp_blocked
        && ((rp_state == HELD) || (rp_state == NAKED) || (|occupied));
    assign force_copy = (copy_active && copy_class[9]) ? copy_class[6:0] : 7'd0;
    assign force_verdict = (verdict_active && verdict_class[9]) ? verdict_class[6:0] : 7'd0;
    assign force_event = reload ? 7'd64 : {6'd0, timeout_force};

    logic [6:0]  force_first;
    logic [6:0]  force_second;

    // Take the largest of the four as a two-level tree
    assign force_first = (force_by_copy > force_held) ? force_by_copy : force_held;
    assign force_second = (force_by_event > force_by_verdict) ? force_by_event : force_by_verdict;
    assign force_now = (force_second > force_first) ? force_second : force_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            force_held <= 7'd0;
            force_by_copy <= 7'd0;
            force_by_verdict <= 7'd0;
            force_by_event <= 7'd0;
        end else begin
            force_held <= (commit && (force_now != 7'd0)) ? force_now - 7'd1 : force_now;
            force_by_copy <= (commit && (force_copy != 7'd0)) ? force_copy - 7'd1 : force_copy;
            force_by_verdict <= (commit && (force_verdict != 7'd0)) ? force_verdict - 7'd1 : force_verdict;
            force_by_event <= (commit && (force_event != 7'd0)) ? force_event - 7'd1 : force_event;
        end
    end

    // Update the pointer and the reload state; a flush ends once nothing is forced any more
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rp_set <= 1'b0;
            stale_zero <= 2'd0;
            flushing <= 1'b0;
            gap <= 1'b0;
            committed <= 1'b0;
            loaded <= 1'b0;
        end else begin
            committed <= commit;
            loaded <= copy_load;
            if (copy_load) begin
                rp_set <= 1'b1;
                gap <= 1'b0;
            end else if (flushing && !forced && !reload) begin
                rp_set <= 1'b0;
                gap <= 1'b1;
            end
            if (reload) begin
                flushing <= 1'b1;
            end else if (!forced) begin
                flushing <= 1'b0;
            end
            if (reload || copy_load || copy_in_window || copy_hit_pending || copy_in_overrun) begin
                stale_zero <= 2'd0;
            end else if (copy_in_stale && (copy_attempt == 2'd0)) begin
                stale_zero <= stale_zero + 2'd1;
            end
        end
    end

    // Keep rp's entry select as a one-hot register beside rp
    always_ff @(posedge clk) begin
        if (copy_load) begin
            rp <= copy_seq;
            rp_select <= copy_select;
        end else if (commit) begin
            rp <= rp + 8'd1;
            rp_select <= {rp_select[62:0], rp_select[63]};
        end
    end

    // Restart the wait on every move of rp and on every copy or verdict for it; count it in units of 256 cycles
    always_ff @(posedge clk) begin
        if (!rp_set || commit || rp_blocked) begin
            wait_cycles <= 8'd0;
            wait_units <= 16'd0;
        end else begin
            wait_cycles <= wait_cycles + 8'd1;
            if ((wait_cycles == 8'hff) && (wait_units != 16'hffff)) begin
                wait_units <= wait_units + 16'd1;
            end
        end
    end

    // Write the entries
    for (genvar i = 0; i < 64; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_state[i] <= EMPTY;
            end else if (verdict_in_window && verdict_select[i] && !reload) begin
                entry_state[i] <= copy_writes[i] ? rule_on_copy[6:4] : entry_rule[6:4];
                entry_attempt[i] <= copy_writes[i] ? rule_on_copy[3:2] : entry_rule[3:2];
                entry_slot[i] <= copy_writes[i] ? copy_slot : verdict_entry_slot;
            end else if (copy_writes[i]) begin
                entry_state[i] <= HELD;
                entry_attempt[i] <= copy_attempt;
                entry_slot[i] <= copy_slot;
            end else if (drain_now && (pend_seq[5:0] == 6'(i))) begin
                entry_state[i] <= verdict_hit_old ? pend_result[6:4] : old_state;
                entry_attempt[i] <= verdict_hit_old ? pend_result[3:2] : old_attempt;
                entry_slot[i] <= old_slot;
            end else if (commit && rp_select[i]) begin
                entry_state[i] <= EMPTY;
            end
        end
    end

    // Pending register, with its distance from rp and the flags of that distance kept alongside
    logic [7:0]  pend_distance_next;

    // Decrement every candidate in parallel and pick with the late decisions
    logic [7:0]  copy_distance_less;
    logic [7:0]  verdict_distance_less;
    logic [7:0]  pend_distance_less;

    assign copy_distance_less = copy_distance - 8'd1;
    assign verdict_distance_less = verdict_distance - 8'd1;
    assign pend_distance_less = pend_distance - 8'd1;

    always_comb begin
        if (copy_new_pending) begin
            pend_distance_next = commit ? copy_distance_less : copy_distance;
        end else if (verdict_new_pending) begin
            pend_distance_next = commit ? verdict_distance_less : verdict_distance;
        end else begin
            pend_distance_next = commit ? pend_distance_less : pend_distance;
        end
    end

    // Derive the flags from the registered distance, because the new-pending decision comes late: an overrun
    // arrival is 64 ahead at least and reaches the window only when it is exactly 64 ahead and rp moves
    always_ff @(posedge clk) begin
        pend_distance <= pend_distance_next;
        if (copy_new_pending) begin
            pend_in_window <= (copy_class[6:0] == 7'd1) && commit;
            pend_at_rp <= 1'b0;
        end else if (verdict_new_pending) begin
            pend_in_window <= (verdict_class[6:0] == 7'd1) && commit;
            pend_at_rp <= 1'b0;
        end else begin
            pend_in_window <= (pend_distance[7:6] == 2'b00) || ((pend_distance == 8'd64) && commit);
            pend_at_rp <= commit ? (pend_distance == 8'd1) : (pend_distance == 8'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_from_copy <= 1'b0;
            pend_from_verdict <= 1'b0;
        end else begin
            pend_from_copy <= copy_new_pending && !reload;
            pend_from_verdict <= verdict_new_pending && !reload;
            if (reload) begin
                pend_valid <= 1'b0;
            end else if (copy_new_pending || verdict_new_pending) begin
                pend_valid <= 1'b1;
            end else if (drain_now) begin
                pend_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy_new_pending) begin
            pend_seq <= copy_seq;
            pend_state <= verdict_hit_new ? pend_result[6:4] : HELD;
            pend_attempt <= verdict_hit_new ? pend_result[3:2] : copy_attempt;
            pend_slot <= copy_slot;
            pend_length <= copy_length;
            pend_status <= copy_status;
        end else if (verdict_new_pending) begin
            pend_seq <= verdict_seq;
            pend_state <= verdict_ack ? ACKED_MISSING : NAKED;
            pend_attempt <= verdict_attempt;
        end else begin
            pend_state <= verdict_hit_old ? pend_result[6:4] : old_state;
            pend_attempt <= verdict_hit_old ? pend_result[3:2] : old_attempt;
            pend_slot <= old_slot;
            pend_length <= old_length;
            pend_status <= old_status;
        end
    end

    // Sequence table: copy writes, pending drains, then release reads
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_write <= 1'b0;
        end else begin
            table_write <= copy_take_entry || drain_now;
        end
    end

    always_ff @(posedge clk) begin
        if (copy_take_entry) begin
            table_write_index <= copy_seq[5:0];
            table_write_data <= {copy_attempt, copy_status, copy_length};
        end else if (drain_now) begin
            table_write_index <= pend_seq[5:0];
            table_write_data <= {verdict_hit_old ? pend_result[3:2] : old_attempt, old_status, old_length};
        end
    end

    assign table_ce = table_write || commit_packet;
    assign table_addr = table_write ? table_write_index : rp[5:0];

    tap_sram_64x28 u_seq_table (
        .clk(clk),
        .ce(table_ce),
        .we(table_write),
        .addr(table_addr),
        .wdata({19'd0, table_write_data}),
        .rdata(table_rdata)
    );

    // Move committed packets through read, queue and stream
    logic        issue_run;
    logic        issue_beat;
    logic        issue;
    logic        output_free;
    logic        credit_ok;
    logic [9:0]  run_chunk;
    logic        stream_done;
    logic        read_to_stream;
    logic        queued_to_stream;
    logic        gap_join;
    logic [9:0]  run_base;

    assign output_free = !rl_valid || rl_ready;
    assign credit_ok = (credits != 3'd0) || cr_return;
    assign run_chunk = (run_count >= 10'd256) ? 10'd256 : run_count;
    // Hold a growing run while nothing else waits, so that back-to-back missing numbers share one record
    assign issue_run = output_free && credit_ok && (run_count != 10'd0) && (!stream_active || stream_first)
        && ((run_count >= 10'd256) || !run_grew || !engine_idle);
    assign issue_beat = output_free && credit_ok && stream_active && !issue_run;
    assign issue = issue_run || issue_beat;
    assign stream_done = issue_beat && (stream_left == 5'd0);
    assign queued_to_stream = queued_valid && !stream_active;
    assign gap_join = engine_idle && (gap_count != 8'd0);
    assign run_base = run_count - (issue_run ? run_chunk : 10'd0) + (gap_join ? {2'd0, gap_count} : 10'd0);
    assign read_to_stream = read_valid && !stream_active && !queued_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            queued_valid <= 1'b0;
            stream_active <= 1'b0;
            run_count <= 10'd0;
            gap_count <= 8'd0;
            run_grew <= 1'b0;
            credits <= 3'(CREDITS);
        end else begin
            read_valid <= commit_packet;
            if (read_valid && !read_to_stream) begin
                queued_valid <= 1'b1;
            end else if (queued_to_stream) begin
                queued_valid <= 1'b0;
            end
            if (read_to_stream || queued_to_stream) begin
                stream_active <= 1'b1;
            end else if (stream_done) begin
                stream_active <= 1'b0;
            end
            run_count <= commit_missing ? run_base + 10'd1 : run_base;
            if (copy_load && gap) begin
                gap_count <= copy_seq - rp;
            end else if (gap_join) begin
                gap_count <= 8'd0;
            end
            run_grew <= commit_missing;
            credits <= credits - 3'(issue) + 3'(cr_return);
        end
    end

    // Start a run at rp, or behind it for a gap, whenever the run is empty after this cycle's record
    always_ff @(posedge clk) begin
        if ((run_count == (issue_run ? run_chunk : 10'd0)) && commit_missing) begin
            run_start <= rp;
        end else if ((run_count == (issue_run ? run_chunk : 10'd0)) && gap_join) begin
            run_start <= rp - gap_count;
        end else if (issue_run) begin
            run_start <= run_start + run_chunk[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (commit_packet) begin
            read_seq <= rp;
            read_slot <= rp_slot;
            read_base <= 11'({rp_slot, 5'd0}) - 11'({rp_slot, 1'b0});
            read_inferred <= (rp_state == HELD);
        end
        if (read_valid && !read_to_stream) begin
            queued_seq <= read_seq;
            queued_slot <= read_slot;
            queued_base <= read_base;
            queued_inferred <= read_inferred;
            queued_length <= table_rdata[4:0];
            queued_status <= table_rdata[6:5];
            queued_attempt <= table_rdata[8:7];
        end
        if (read_to_stream) begin
            stream_seq <= read_seq;
            stream_slot <= read_slot;
            stream_addr <= read_base;
            stream_inferred <= read_inferred;
            stream_left <= table_rdata[4:0];
            stream_status <= table_rdata[6:5];
            stream_attempt <= table_rdata[8:7];
            stream_first <= 1'b1;
        end else if (queued_to_stream) begin
            stream_seq <= queued_seq;
            stream_slot <= queued_slot;
            stream_addr <= queued_base;
            stream_inferred <= queued_inferred;
            stream_left <= queued_length;
            stream_status <= queued_status;
            stream_attempt <= queued_attempt;
            stream_first <= 1'b1;
        end else if (issue_beat) begin
            stream_addr <= stream_addr + 11'd1;
            stream_left <= stream_left - 5'd1;
            stream_first <= 1'b0;
        end
    end

    // Release beats to the reorder buffer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rl_valid <= 1'b0;
        end else if (output_free) begin
            rl_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_run) begin
            rl_addr <= 11'd0;
            rl_tag <= {1'b0, run_start, 1'b1, 1'b1, 2'd3, 2'd0, 1'b0};
            rl_missing <= 1'b1;
            rl_mdata <= run_chunk[8:0];
            rl_packet_last <= 1'b0;
        end else if (issue_beat) begin
            rl_addr <= stream_addr;
            rl_tag <= {1'b0, stream_seq, stream_first, (stream_left == 5'd0), stream_status, stream_attempt,
                stream_inferred};
            rl_missing <= 1'b0;
            rl_mdata <= 9'd0;
            rl_slot <= stream_slot;
            rl_packet_last <= (stream_left == 5'd0);
        end
    end

    // Free a released slot once its last word has been read from its bank, which can be several cycles after
    // the beat is taken while writes hold that bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_out_valid <= 1'b0;
        end else if (rl_ready) begin
            read_out_valid <= rl_valid && rl_packet_last;
        end
    end

    always_ff @(posedge clk) begin
        if (rl_ready && rl_valid) begin
            read_out_slot <= rl_slot;
        end
    end

    // Register freed slots, then return them and offer the lowest free one
    logic             writer_free;
    logic [6:0]       writer_free_slot;
    logic             copy_freed;
    logic [6:0]       copy_freed_slot;
    logic             verdict_freed;
    logic [6:0]       verdict_freed_slot;
    logic             reload_freed;
    logic [6:0]       reload_freed_slot;
    logic             release_freed;
    logic [6:0]       release_freed_slot;
    logic [SLOTS-1:0] freed;
    logic [SLOTS-1:0] offer_onehot;
    logic [6:0]       offer_index;
    logic             offer_found;
    logic             offer_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writer_free <= 1'b0;
            copy_freed <= 1'b0;
            verdict_freed <= 1'b0;
            reload_freed <= 1'b0;
            release_freed <= 1'b0;
        end else begin
            writer_free <= free_valid;
            copy_freed <= copy_free;
            verdict_freed <= verdict_changes && verdict_free_held && !reload;
            reload_freed <= reload && pend_valid && ((pend_state == HELD) || (pend_state == DELIVERED));
            release_freed <= read_out_valid && rl_ready;
        end
    end

    always_ff @(posedge clk) begin
        writer_free_slot <= free_slot;
        copy_freed_slot <= copy_free_slot;
        verdict_freed_slot <= target_slot;
        reload_freed_slot <= pend_slot;
        release_freed_slot <= read_out_slot;
    end

    always_comb begin
        freed = '0;
        for (int s = 0; s < SLOTS; s++) begin
            freed[s] = (writer_free && (writer_free_slot == 7'(s))) || (copy_freed && (copy_freed_slot == 7'(s)))
                || (verdict_freed && (verdict_freed_slot == 7'(s))) || (reload_freed && (reload_freed_slot == 7'(s)))
                || (release_freed && (release_freed_slot == 7'(s)));
        end
    end

    // Keep the lowest free slot of every group of eight as a registered one-hot, so that an offer only has to
    // pick the first group that has one
    logic [71:0] free_map_next;
    logic [7:0]  group_first [9];
    logic [8:0]  group_has;
    logic [8:0]  first_group;

    assign free_map_next = {4'd0, (free_map | freed) & ~(offer_load ? offer_onehot : '0)};

    for (genvar g = 0; g < 9; g++) begin : g_group
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                group_has[g] <= 1'b1;
                group_first[g] <= 8'd1;
            end else begin
                group_has[g] <= |free_map_next[8 * g +: 8];
                for (int k = 0; k < 8; k++) begin
                    group_first[g][k] <= free_map_next[8 * g + k]
                        && ((free_map_next[8 * g +: 8] & ((8'd1 << k) - 8'd1)) == 8'd0);
                end
            end
        end

        if (g == 0) begin : g_first
            assign first_group[g] = group_has[g];
        end else begin : g_later
            assign first_group[g] = group_has[g] && !(|group_has[g - 1:0]);
        end
    end

    always_comb begin
        offer_index = 7'd0;
        for (int i = 0; i < SLOTS; i++) begin
            offer_onehot[i] = first_group[i / 8] && group_first[i / 8][i % 8];
            offer_index = offer_index | (offer_onehot[i] ? 7'(i) : 7'd0);
        end
    end

    assign offer_found = |group_has;

    assign offer_load = !alloc_valid || alloc_take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map <= '1;
            alloc_valid <= 1'b0;
        end else begin
            free_map <= free_map_next[SLOTS-1:0];
            if (offer_load) begin
                alloc_valid <= offer_found;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (offer_load) begin
            alloc_slot <= offer_index;
        end
    end

    // Keep the consistency checks out of synthesis, which does not read assertions
`ifdef VERILATOR
    always_ff @(posedge clk) begin
        if (rst_n && drain_now) begin
            drain_into_empty: assert (entry_state[pend_seq[5:0]] == EMPTY);
        end
        if (rst_n && pend_valid) begin
            pending_distance: assert ((pend_distance == pend_seq - rp) && (pend_in_window == (pend_distance < 8'd64))
                && (pend_at_rp == (pend_distance == 8'd0)));
        end
        if (rst_n) begin
            free_once: assert ((freed & free_map) == '0);
        end
    end
`endif

    // Count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale <= 1'b0;
            dropped <= 1'b0;
            missing <= 9'd0;
            inferred <= 1'b0;
            retransmission <= 1'b0;
        end else begin
            stale <= copy_stale || verdict_stale;
            dropped <= copy_dropped || verdict_dropped;
            missing <= issue_run ? run_chunk[8:0] : 9'd0;
            inferred <= commit_packet && (rp_state == HELD);
            retransmission <= copy_valid && (copy_attempt != 2'd0);
        end
    end

endmodule
