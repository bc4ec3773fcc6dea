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

    // Slot 68 is the 8-word tail of the buffer, for packets of up to 7 payload words
    localparam int SLOTS = 69;
    // One credit for each entry of the record output's FIFO
    localparam int CREDITS = 6;
    localparam int PENDING = 2;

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

    // Missing run not empty, at 256 or more, at 256 or less
    function automatic logic [2:0] run_flags(input logic [9:0] count);
        return {count != 10'd0, count >= 10'd256, count <= 10'd256};
    endfunction

    // Forced count still above zero after this cycle's commit
    function automatic logic stays_forced(input logic [6:0] count, input logic commit_now);
        return (count[6:1] != 6'd0) || (count[0] && !commit_now);
    endfunction

    // Class of a distance from rp: window, overrun, stale, at rp, and the forced count an overrun asks for
    function automatic logic [10:0] distance_class(input logic [7:0] distance);
        return {distance[7:6] == 2'b00, distance[7:6] == 2'b01, distance[7], distance == 8'd0,
            {1'b0, distance[5:0]} + 7'd1};
    endfunction

    // Window state
    logic [7:0]  rp;
    logic [63:0] rp_select;
    logic [2:0]  entry_state [64];
    logic [1:0]  entry_attempt [64];
    logic [6:0]  entry_slot [64];
    logic [6:0]  force_held;
    logic [6:0]  force_by_copy;
    logic [6:0]  force_by_verdict;
    logic [6:0]  force_by_event;
    logic [1:0]  stale_zero;
    logic        flushing;
    logic        gap;
    logic [7:0]  wait_cycles;
    logic [15:0] wait_units;
    logic        flushing_next;
    logic        rp_set_next;
    logic        copy_load;
    logic        commit;
    logic        gate_active_next;
    logic        gate_load_next;

    // Pending queue: overrun arrivals wait here, each with its image, until their entry is free
    logic        pend_valid [PENDING];
    logic [7:0]  pend_seq [PENDING];
    logic [7:0]  pend_distance [PENDING];
    logic        pend_in_window [PENDING];
    logic        pend_at_rp [PENDING];
    logic [2:0]  pend_state [PENDING];
    logic [1:0]  pend_attempt [PENDING];
    logic [6:0]  pend_slot [PENDING];
    logic [4:0]  pend_length [PENDING];
    logic [1:0]  pend_status [PENDING];
    logic [PENDING-1:0] pend_take_copy;
    logic [PENDING-1:0] pend_take_verdict;
    logic [PENDING-1:0] pend_valid_next;

    // Input register
    logic        copy_valid;
    logic [7:0]  copy_seq;
    logic [1:0]  copy_attempt;
    logic [4:0]  copy_length;
    logic [6:0]  copy_slot;
    logic [1:0]  copy_status;
    logic [63:0] copy_select;
    logic        copy_attempt_zero;
    logic [7:0]  copy_distance;
    logic [10:0] copy_class;
    logic        copy_on_pend [PENDING];
    logic        copy_active;
    logic        header_taken;
    logic        arrival_overrun;
    logic [6:0]  arrival_force;
    logic        copy_unset_stale;
    logic        copy_to_window;
    logic        copy_to_overrun;
    logic        verdict_valid;
    logic        verdict_ack;
    logic [7:0]  verdict_seq;
    logic [1:0]  verdict_attempt;
    logic [63:0] verdict_select;
    logic [7:0]  verdict_from_rp;
    logic [7:0]  verdict_from_copy;
    logic [10:0] verdict_class_rp;
    logic [10:0] verdict_class_copy;
    logic        verdict_on_pend [PENDING];
    logic        verdict_active;
    logic        verdict_to_window;
    logic        verdict_to_overrun;
    logic        verdict_to_window_on_load;
    logic        verdict_to_overrun_on_load;
    logic        verdict_on_new_copy;
    logic        verdict_same_index;
    logic [6:0]  rule_on_copy;

    // Measure the arrivals from the value rp takes at the coming edge, with the three candidates computed side
    // by side and picked by this cycle's load and commit
    logic [7:0]  cp_distance;
    logic [7:0]  vd_distance;

    always_comb begin
        if (copy_load) begin
            cp_distance = cp_seq - copy_seq;
            vd_distance = vd_seq - copy_seq;
        end else if (commit) begin
            cp_distance = cp_seq - rp - 8'd1;
            vd_distance = vd_seq - rp - 8'd1;
        end else begin
            cp_distance = cp_seq - rp;
            vd_distance = vd_seq - rp;
        end
    end

    // Match the arrivals against the pending images as they stand after this cycle
    logic [PENDING-1:0] cp_on_pend;
    logic [PENDING-1:0] vd_on_pend;
    logic [10:0] cp_class;
    logic [10:0] vd_class_rp;
    logic [10:0] vd_class_copy;

    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            if (pend_take_copy[k]) begin
                cp_on_pend[k] = pend_valid_next[k] && (cp_seq == copy_seq);
                vd_on_pend[k] = pend_valid_next[k] && (vd_seq == copy_seq);
            end else if (pend_take_verdict[k]) begin
                cp_on_pend[k] = pend_valid_next[k] && (cp_seq == verdict_seq);
                vd_on_pend[k] = pend_valid_next[k] && (vd_seq == verdict_seq);
            end else begin
                cp_on_pend[k] = pend_valid_next[k] && (cp_seq == pend_seq[k]);
                vd_on_pend[k] = pend_valid_next[k] && (vd_seq == pend_seq[k]);
            end
        end
    end

    assign cp_class = distance_class(cp_distance);
    assign vd_class_rp = distance_class(vd_distance);
    assign vd_class_copy = distance_class(vd_seq - cp_seq);
    assign gate_active_next = !flushing_next && rp_set_next;
    assign gate_load_next = !flushing_next && !rp_set_next;

    // Register whether the arrivals act at all, from the pointer's state after this cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            verdict_valid <= 1'b0;
            copy_active <= 1'b0;
            copy_load <= 1'b0;
            copy_unset_stale <= 1'b0;
            verdict_active <= 1'b0;
            header_taken <= 1'b0;
            arrival_overrun <= 1'b0;
        end else begin
            copy_valid <= cp_valid;
            verdict_valid <= vd_valid;
            copy_active <= cp_valid && gate_active_next;
            copy_load <= cp_valid && gate_load_next && (cp_attempt == 2'd0);
            copy_unset_stale <= cp_valid && gate_load_next && (cp_attempt != 2'd0);
            verdict_active <= vd_valid && (gate_active_next || (cp_valid && gate_load_next && (cp_attempt == 2'd0)));
            // Raise the force from the header of an overrun copy, a cycle after its slot is taken, when cp_seq
            // already holds its number. The finished copy raises it again to the same mark.
            header_taken <= alloc_take;
            arrival_overrun <= (cp_valid || header_taken) && gate_active_next && cp_class[9];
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
            copy_attempt_zero <= (cp_attempt == 2'd0);
            copy_distance <= cp_distance;
            copy_class <= cp_class;
            for (int k = 0; k < PENDING; k++) begin
                copy_on_pend[k] <= cp_on_pend[k];
            end
            copy_to_window <= cp_class[10] && !(|cp_on_pend);
            copy_to_overrun <= cp_class[9] && !(|cp_on_pend);
        end
        arrival_force <= cp_class[6:0];
        if (vd_valid) begin
            verdict_ack <= vd_ack;
            verdict_seq <= vd_seq;
            verdict_attempt <= vd_attempt;
            verdict_select <= 64'd1 << vd_seq[5:0];
            verdict_from_rp <= vd_distance;
            verdict_from_copy <= vd_seq - cp_seq;
            verdict_class_rp <= vd_class_rp;
            verdict_class_copy <= vd_class_copy;
            for (int k = 0; k < PENDING; k++) begin
                verdict_on_pend[k] <= vd_on_pend[k];
            end
            verdict_to_window <= vd_class_rp[10] && !(|vd_on_pend);
            verdict_to_overrun <= vd_class_rp[9] && !(|vd_on_pend);
            verdict_to_window_on_load <= vd_class_copy[10] && !(|vd_on_pend);
            verdict_to_overrun_on_load <= vd_class_copy[9] && !(|vd_on_pend);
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
    logic        run_nonzero;
    logic        run_full;
    logic        run_within;
    logic [7:0]  run_start;
    logic [7:0]  gap_count;
    logic        gap_waiting;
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

    // Pick the verdict's distance from the copy that loads rp in this cycle, if any
    logic [7:0]  verdict_distance;
    logic [10:0] verdict_class;

    // A reload in this cycle cancels the verdict's effects, gated where they are written, not here
    assign verdict_distance = copy_load ? verdict_from_copy : verdict_from_rp;
    assign verdict_class = copy_load ? verdict_class_copy : verdict_class_rp;

    // Pick the arrivals that meet an image of the pending queue
    logic [PENDING-1:0] copy_hit;
    logic [PENDING-1:0] verdict_hit_old;
    logic               copy_hit_pending;
    logic               copy_hit_index;

    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            copy_hit[k] = copy_active && copy_on_pend[k];
            verdict_hit_old[k] = verdict_active && verdict_on_pend[k];
        end
    end

    assign copy_hit_pending = |copy_hit;
    assign copy_hit_index = copy_hit[1];

    // Read the entries through one-hot selects, for rp and the number after it as well
    logic [2:0]  copy_entry_state;
    logic [1:0]  copy_entry_attempt;
    logic [6:0]  copy_entry_slot;
    logic [2:0]  verdict_entry_state;
    logic [1:0]  verdict_entry_attempt;
    logic [6:0]  verdict_entry_slot;
    logic [63:0] next_select;
    logic [2:0]  rp_state;
    logic [6:0]  rp_slot;
    logic [2:0]  next_state;
    logic [6:0]  next_slot;
    logic [63:0] occupied;

    assign next_select = {rp_select[62:0], rp_select[63]};

    always_comb begin
        copy_entry_state = '0;
        copy_entry_attempt = '0;
        copy_entry_slot = '0;
        verdict_entry_state = '0;
        verdict_entry_attempt = '0;
        verdict_entry_slot = '0;
        rp_state = '0;
        rp_slot = '0;
        next_state = '0;
        next_slot = '0;
        for (int i = 0; i < 64; i++) begin
            copy_entry_state = copy_entry_state | (entry_state[i] & {3{copy_select[i]}});
            copy_entry_attempt = copy_entry_attempt | (entry_attempt[i] & {2{copy_select[i]}});
            copy_entry_slot = copy_entry_slot | (entry_slot[i] & {7{copy_select[i]}});
            verdict_entry_state = verdict_entry_state | (entry_state[i] & {3{verdict_select[i]}});
            verdict_entry_attempt = verdict_entry_attempt | (entry_attempt[i] & {2{verdict_select[i]}});
            verdict_entry_slot = verdict_entry_slot | (entry_slot[i] & {7{verdict_select[i]}});
            rp_state = rp_state | (entry_state[i] & {3{rp_select[i]}});
            rp_slot = rp_slot | (entry_slot[i] & {7{rp_select[i]}});
            next_state = next_state | (entry_state[i] & {3{next_select[i]}});
            next_slot = next_slot | (entry_slot[i] & {7{next_select[i]}});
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
    logic        copy_new_index;
    logic        copy_pending_busy;
    logic        copy_replace_entry;
    logic        copy_replace_pending;
    logic        copy_stale;
    logic        copy_dropped;
    logic        copy_free;
    logic [6:0]  copy_free_slot;
    logic        reload;
    logic [2:0]  hit_state;
    logic [1:0]  hit_attempt;
    logic [6:0]  hit_slot;

    assign copy_in_window = copy_active && copy_to_window;
    assign copy_in_overrun = copy_active && copy_to_overrun;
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

    assign hit_state = pend_state[copy_hit_index];
    assign hit_attempt = pend_attempt[copy_hit_index];
    assign hit_slot = pend_slot[copy_hit_index];

    assign copy_take_entry = copy_load || (copy_in_window && (|copy_take_at));
    assign copy_replace_entry = copy_in_window && (copy_entry_state == HELD) && (copy_attempt > copy_entry_attempt);
    assign copy_take_pending = copy_hit_pending && copy_takes(hit_state, hit_attempt, copy_attempt);
    assign copy_replace_pending = copy_hit_pending && (hit_state == HELD) && (copy_attempt > hit_attempt);
    assign reload = copy_in_stale && copy_attempt_zero && (stale_zero == 2'd3);

    always_comb begin
        if (copy_replace_entry) begin
            copy_free_slot = copy_entry_slot;
        end else if (copy_replace_pending) begin
            copy_free_slot = hit_slot;
        end else begin
            copy_free_slot = copy_slot;
        end
    end

    // Drain one pending image a cycle once its number is in the window. A window copy may use the table port,
    // so the drain yields to every window copy, not only to one that is taken, to keep the decision early.
    logic [PENDING-1:0] drain_ready;
    logic               drain_now;
    logic               drain_index;
    logic [PENDING-1:0] free_for_copy;
    logic [PENDING-1:0] free_for_verdict;

    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            drain_ready[k] = pend_valid[k] && pend_in_window[k];
        end
    end

    assign drain_index = !drain_ready[0];
    assign drain_now = (|drain_ready) && !reload && !copy_load && !copy_in_window;

    // A new copy takes an empty place, or the place whose image drains in this very cycle; a new verdict takes
    // an empty place only, so that it does not wait for the drain decision
    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            free_for_copy[k] = !pend_valid[k] || (drain_ready[k] && (drain_index == 1'(k)));
            free_for_verdict[k] = !pend_valid[k] && !(copy_new_pending && (copy_new_index == 1'(k)));
        end
    end

    assign copy_new_pending = copy_in_overrun && (|free_for_copy);
    assign copy_new_index = !free_for_copy[0];
    assign copy_pending_busy = copy_in_overrun && !copy_new_pending;

    assign copy_stale = copy_unset_stale || copy_in_stale
        || (copy_in_window && !copy_take_entry) || (copy_hit_pending && !copy_take_pending);
    assign copy_dropped = (copy_valid && flushing) || copy_pending_busy;
    assign copy_free = copy_stale || copy_dropped || copy_replace_entry || copy_replace_pending;

    // Apply the verdict after the copy
    logic        verdict_hit_new;
    logic        verdict_hit_any;
    logic        verdict_hit_index;
    logic        verdict_in_window;
    logic        verdict_in_overrun;
    logic        verdict_new_pending;
    logic        verdict_new_index;
    logic        verdict_pending_busy;
    logic [1:0]  verdict_result;
    logic        verdict_free_held;
    logic        verdict_is_stale;
    logic        verdict_dropped;
    logic [6:0]  target_slot;

    assign verdict_hit_new = verdict_active && copy_new_pending && verdict_on_new_copy;
    assign verdict_hit_any = (|verdict_hit_old) || verdict_hit_new;
    assign verdict_hit_index = verdict_hit_old[1];
    // A verdict for the copy that enters the queue in this cycle reads as an overrun too, so the window test
    // needs only the queue's old images
    assign verdict_in_window = verdict_active && (copy_load ? verdict_to_window_on_load : verdict_to_window);
    assign verdict_in_overrun = verdict_active && !verdict_hit_new
        && (copy_load ? verdict_to_overrun_on_load : verdict_to_overrun);

    // Pending images after the copy, and the verdict rule on each of them
    logic [2:0]  old_state [PENDING];
    logic [1:0]  old_attempt [PENDING];
    logic [6:0]  old_slot [PENDING];
    logic [4:0]  old_length [PENDING];
    logic [1:0]  old_status [PENDING];
    logic [6:0]  pend_result [PENDING];

    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            if (copy_take_pending && (copy_hit_index == 1'(k))) begin
                old_state[k] = HELD;
                old_attempt[k] = copy_attempt;
                old_slot[k] = copy_slot;
                old_length[k] = copy_length;
                old_status[k] = copy_status;
                pend_result[k] = rule_on_copy;
            end else begin
                old_state[k] = pend_state[k];
                old_attempt[k] = pend_attempt[k];
                old_slot[k] = pend_slot[k];
                old_length[k] = pend_length[k];
                old_status[k] = pend_status[k];
                pend_result[k] = verdict_rule(pend_state[k], pend_attempt[k], verdict_ack, verdict_attempt);
            end
        end
    end

    // Evaluate the verdict on the entry read only for counts and frees; the entries apply the rule themselves
    logic [6:0]  entry_rule;

    assign entry_rule = verdict_rule(verdict_entry_state, verdict_entry_attempt, verdict_ack, verdict_attempt);

    // Result on a pending image, or on the copy that enters the queue in this cycle
    assign verdict_result = verdict_hit_new ? rule_on_copy[1:0] : pend_result[verdict_hit_index][1:0];

    // Pick the slot that the verdict frees in the next cycle, because whether the copy took the entry is known
    // late
    logic        target_copy;
    logic        target_pending;
    logic [6:0]  target_copy_slot;
    logic [6:0]  target_pending_slot;
    logic [6:0]  target_entry_slot;

    always_ff @(posedge clk) begin
        target_copy <= verdict_hit_new
            || ((|verdict_hit_old) && copy_take_pending && (copy_hit_index == verdict_hit_index))
            || (verdict_same_index && copy_take_entry);
        target_pending <= |verdict_hit_old;
        target_copy_slot <= copy_slot;
        target_pending_slot <= pend_slot[verdict_hit_index];
        target_entry_slot <= verdict_entry_slot;
    end

    always_comb begin
        if (target_copy) begin
            target_slot = target_copy_slot;
        end else if (target_pending) begin
            target_slot = target_pending_slot;
        end else begin
            target_slot = target_entry_slot;
        end
    end

    assign verdict_free_held = verdict_result[1];
    assign verdict_is_stale = verdict_result[0];
    assign verdict_new_pending = verdict_in_overrun && (|free_for_verdict);
    assign verdict_new_index = !free_for_verdict[0];
    assign verdict_pending_busy = verdict_in_overrun && !verdict_new_pending;
    assign verdict_dropped = verdict_pending_busy && !reload;

    // Finish the stale count and the verdict's free in the next cycle from registered parts, because whether the
    // copy took its entry is known late; only the verdict on the entry in the window depends on it
    logic        late_take;
    logic        late_same_entry;
    logic        late_window_copy;
    logic        late_entry_case;
    logic [1:0]  late_rule_on_copy;
    logic [1:0]  late_entry_rule;
    logic        late_free_other;
    logic        late_stale_other;
    logic        verdict_frees;
    logic        stale_now;
    logic [1:0]  late_entry_result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_window_copy <= 1'b0;
            late_entry_case <= 1'b0;
            late_free_other <= 1'b0;
            late_stale_other <= 1'b0;
        end else begin
            late_window_copy <= copy_in_window;
            late_entry_case <= verdict_in_window && !reload;
            late_free_other <= verdict_hit_any && verdict_free_held && !verdict_is_stale && !reload;
            late_stale_other <= copy_unset_stale || copy_in_stale || (copy_hit_pending && !copy_take_pending)
                || (verdict_valid && (!verdict_active || reload))
                || (verdict_active && !verdict_hit_any && verdict_class[8])
                || (verdict_hit_any && verdict_is_stale);
        end
    end

    always_ff @(posedge clk) begin
        late_take <= copy_take_entry;
        late_same_entry <= verdict_same_index;
        late_rule_on_copy <= rule_on_copy[1:0];
        late_entry_rule <= entry_rule[1:0];
    end

    assign late_entry_result = (late_same_entry && late_take) ? late_rule_on_copy : late_entry_rule;
    assign verdict_frees = late_free_other || (late_entry_case && late_entry_result[1] && !late_entry_result[0]);
    assign stale_now = late_stale_other || (late_window_copy && !late_take)
        || (late_entry_case && late_entry_result[0]);

    // Decide the release of the number at rp from a registered view of its entry. The view is read a cycle
    // ahead, so a commit waits one cycle after every write that may have changed that entry.
    logic [2:0]  rp_view_state;
    logic [6:0]  rp_view_slot;
    logic        rp_touched;
    logic        forced;
    logic        rp_blocked;
    logic        rp_packet;
    logic        rp_missing;
    logic        engine_idle;
    logic        commit_packet;
    logic        commit_missing;
    logic        pend_holds_rp;

    always_comb begin
        pend_holds_rp = 1'b0;
        for (int k = 0; k < PENDING; k++) begin
            pend_holds_rp = pend_holds_rp || (pend_valid[k] && pend_at_rp[k]);
        end
    end

    assign rp_blocked = (copy_valid && copy_class[7]) || (verdict_valid && verdict_class[7]) || pend_holds_rp
        || rp_touched;
    assign rp_packet = (rp_view_state == DELIVERED) || ((rp_view_state == HELD) && forced);
    assign rp_missing = (rp_view_state == ACKED_MISSING)
        || (((rp_view_state == EMPTY) || (rp_view_state == NAKED)) && forced);
    assign engine_idle = !read_valid && !queued_valid && !stream_active;
    // Hold commits until a gap left by a reload has joined the run, so that it keeps its place in the order
    assign commit_packet = rp_set && !rp_blocked && rp_packet && !table_write && !gap_waiting
        && ({1'b0, read_valid} + {1'b0, queued_valid} + {1'b0, stream_active} < 2'd2);
    assign commit_missing = rp_set && !rp_blocked && rp_missing && engine_idle && !gap_waiting
        && !run_full;
    assign commit = commit_packet || commit_missing;

    // Mark the view stale when the entry it will show is written in this cycle: a copy or verdict for that
    // number, its drain from the pending queue, or a load of rp
    logic        touch_rp;
    logic        touch_next;
    logic [PENDING-1:0] pend_at_next;

    always_comb begin
        for (int k = 0; k < PENDING; k++) begin
            pend_at_next[k] = (pend_distance[k] == 8'd1);
        end
    end

    assign touch_rp = (copy_valid && copy_class[7]) || (verdict_valid && verdict_class[7])
        || (drain_now && pend_at_rp[drain_index]);
    assign touch_next = (copy_valid && copy_class[10] && (copy_class[6:0] == 7'd2))
        || (verdict_valid && verdict_class[10] && (verdict_class[6:0] == 7'd2))
        || (drain_now && pend_at_next[drain_index]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rp_touched <= 1'b1;
        end else begin
            rp_touched <= copy_load || (commit ? touch_next : touch_rp);
        end
    end

    always_ff @(posedge clk) begin
        rp_view_state <= commit ? next_state : rp_state;
        rp_view_slot <= commit ? next_slot : rp_slot;
    end

    // Keep the forced count as a held part and the raises of the last cycle, all counted from rp, and whether
    // any of them is above zero as a flag of its own
    logic        wait_expired;
    logic        timeout_force;
    logic [6:0]  force_copy;
    logic [6:0]  force_verdict;
    logic [6:0]  force_event;
    logic [6:0]  force_now;

    assign wait_expired = (timeout != 16'd0) && (wait_units >= timeout);
    assign timeout_force = rp_set && !flushing && wait_expired && !rp_blocked
        && ((rp_view_state == HELD) || (rp_view_state == NAKED) || (|occupied));
    assign force_copy = arrival_overrun ? arrival_force : 7'd0;
    assign force_verdict = (verdict_active && verdict_class[9]) ? verdict_class[6:0] : 7'd0;
    assign force_event = reload ? 7'd64 : {6'd0, timeout_force};

    // Count a commit off every part first, then take the largest of the four with all six comparisons side by
    // side, which keeps the commit out of the comparison tree
    logic [6:0]  force_part [4];
    logic [3:0]  force_wins;

    assign force_part[0] = (commit && (force_held != 7'd0)) ? force_held - 7'd1 : force_held;
    assign force_part[1] = (commit && (force_by_copy != 7'd0)) ? force_by_copy - 7'd1 : force_by_copy;
    assign force_part[2] = (commit && (force_by_verdict != 7'd0)) ? force_by_verdict - 7'd1 : force_by_verdict;
    assign force_part[3] = (commit && (force_by_event != 7'd0)) ? force_by_event - 7'd1 : force_by_event;
    assign force_wins[0] = (force_held >= force_by_copy) && (force_held >= force_by_verdict)
        && (force_held >= force_by_event);
    assign force_wins[1] = (force_by_copy > force_held) && (force_by_copy >= force_by_verdict)
        && (force_by_copy >= force_by_event);
    assign force_wins[2] = (force_by_verdict > force_held) && (force_by_verdict > force_by_copy)
        && (force_by_verdict >= force_by_event);
    assign force_wins[3] = (force_by_event > force_held) && (force_by_event > force_by_copy)
        && (force_by_event > force_by_verdict);

    always_comb begin
        force_now = '0;
        for (int j = 0; j < 4; j++) begin
            force_now = force_now | (force_part[j] & {7{force_wins[j]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            force_held <= 7'd0;
            forced <= 1'b0;
            force_by_copy <= 7'd0;
            force_by_verdict <= 7'd0;
            force_by_event <= 7'd0;
        end else begin
            force_held <= force_now;
            forced <= stays_forced(force_held, commit) || stays_forced(force_by_copy, commit)
                || stays_forced(force_by_verdict, commit) || stays_forced(force_by_event, commit)
                || stays_forced(force_copy, commit) || stays_forced(force_verdict, commit)
                || stays_forced(force_event, commit);
            force_by_copy <= (commit && (force_copy != 7'd0)) ? force_copy - 7'd1 : force_copy;
            force_by_verdict <= (commit && (force_verdict != 7'd0)) ? force_verdict - 7'd1 : force_verdict;
            force_by_event <= (commit && (force_event != 7'd0)) ? force_event - 7'd1 : force_event;
        end
    end

    // Update the pointer and the reload state; a flush ends once nothing is forced any more
    assign rp_set_next = copy_load || (rp_set && !(flushing && !forced && !reload));
    assign flushing_next = reload || (flushing && forced);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rp_set <= 1'b0;
            stale_zero <= 2'd0;
            flushing <= 1'b0;
            gap <= 1'b0;
        end else begin
            rp_set <= rp_set_next;
            flushing <= flushing_next;
            if (copy_load) begin
                gap <= 1'b0;
            end else if (flushing && !forced && !reload) begin
                gap <= 1'b1;
            end
            if (reload || copy_load || copy_in_window || copy_hit_pending || copy_in_overrun) begin
                stale_zero <= 2'd0;
            end else if (copy_in_stale && copy_attempt_zero) begin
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
            rp_select <= next_select;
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

    // Write the entries; each applies the verdict rule to its own state, or to the copy written with it
    logic [5:0]  drain_entry;
    logic [2:0]  drain_state;
    logic [1:0]  drain_attempt;
    logic [6:0]  drain_slot;

    assign drain_entry = pend_seq[drain_index][5:0];
    assign drain_state = verdict_hit_old[drain_index] ? pend_result[drain_index][6:4] : old_state[drain_index];
    assign drain_attempt = verdict_hit_old[drain_index] ? pend_result[drain_index][3:2] : old_attempt[drain_index];
    assign drain_slot = old_slot[drain_index];

    for (genvar i = 0; i < 64; i++) begin : g_entry
        logic [6:0] own_rule;

        assign own_rule = verdict_rule(entry_state[i], entry_attempt[i], verdict_ack, verdict_attempt);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_state[i] <= EMPTY;
            end else if (verdict_in_window && verdict_select[i] && !reload) begin
                entry_state[i] <= copy_writes[i] ? rule_on_copy[6:4] : own_rule[6:4];
                entry_attempt[i] <= copy_writes[i] ? rule_on_copy[3:2] : own_rule[3:2];
                if (copy_writes[i]) begin
                    entry_slot[i] <= copy_slot;
                end
            end else if (copy_writes[i]) begin
                entry_state[i] <= HELD;
                entry_attempt[i] <= copy_attempt;
                entry_slot[i] <= copy_slot;
            end else if (drain_now && (drain_entry == 6'(i))) begin
                entry_state[i] <= drain_state;
                entry_attempt[i] <= drain_attempt;
                entry_slot[i] <= drain_slot;
            end else if (commit && rp_select[i]) begin
                entry_state[i] <= EMPTY;
            end
        end
    end

    // Pending queue, with the distance of each number from rp and the flags of that distance kept alongside
    logic [7:0]  copy_distance_less;
    logic [7:0]  verdict_distance_less;

    // Decrement every candidate in parallel and pick with the late decisions
    assign copy_distance_less = copy_distance - 8'd1;
    assign verdict_distance_less = verdict_distance - 8'd1;

    for (genvar k = 0; k < PENDING; k++) begin : g_pending
        logic [7:0] distance_less;

        assign pend_take_copy[k] = copy_new_pending && (copy_new_index == 1'(k));
        assign pend_take_verdict[k] = verdict_new_pending && (verdict_new_index == 1'(k));
        assign pend_valid_next[k] = !reload && (pend_take_copy[k] || pend_take_verdict[k]
            || (pend_valid[k] && !(drain_now && (drain_index == 1'(k)))));
        assign distance_less = pend_distance[k] - 8'd1;

        // Derive the flags from the registered distance, because the new-pending decision comes late: an
        // overrun arrival is 64 ahead at least and reaches the window only when it is exactly 64 ahead and rp
        // moves
        always_ff @(posedge clk) begin
            if (pend_take_copy[k]) begin
                pend_distance[k] <= commit ? copy_distance_less : copy_distance;
                pend_in_window[k] <= (copy_class[6:0] == 7'd1) && commit;
                pend_at_rp[k] <= 1'b0;
            end else if (pend_take_verdict[k]) begin
                pend_distance[k] <= commit ? verdict_distance_less : verdict_distance;
                pend_in_window[k] <= (verdict_class[6:0] == 7'd1) && commit;
                pend_at_rp[k] <= 1'b0;
            end else begin
                pend_distance[k] <= commit ? distance_less : pend_distance[k];
                pend_in_window[k] <= (pend_distance[k][7:6] == 2'b00) || ((pend_distance[k] == 8'd64) && commit);
                pend_at_rp[k] <= commit ? (pend_distance[k] == 8'd1) : (pend_distance[k] == 8'd0);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pend_valid[k] <= 1'b0;
            end else begin
                pend_valid[k] <= pend_valid_next[k];
            end
        end

        always_ff @(posedge clk) begin
            if (pend_take_copy[k]) begin
                pend_seq[k] <= copy_seq;
                pend_state[k] <= verdict_hit_new ? rule_on_copy[6:4] : HELD;
                pend_attempt[k] <= verdict_hit_new ? rule_on_copy[3:2] : copy_attempt;
                pend_slot[k] <= copy_slot;
                pend_length[k] <= copy_length;
                pend_status[k] <= copy_status;
            end else if (pend_take_verdict[k]) begin
                pend_seq[k] <= verdict_seq;
                pend_state[k] <= verdict_ack ? ACKED_MISSING : NAKED;
                pend_attempt[k] <= verdict_attempt;
            end else begin
                pend_state[k] <= verdict_hit_old[k] ? pend_result[k][6:4] : old_state[k];
                pend_attempt[k] <= verdict_hit_old[k] ? pend_result[k][3:2] : old_attempt[k];
                pend_slot[k] <= old_slot[k];
                pend_length[k] <= old_length[k];
                pend_status[k] <= old_status[k];
            end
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

    // Pick the drain first: it never meets a window copy, so the copy's late take decision stays out of the mux
    always_ff @(posedge clk) begin
        if (drain_now) begin
            table_write_index <= drain_entry;
            table_write_data <= {drain_attempt, old_status[drain_index], old_length[drain_index]};
        end else if (copy_valid) begin
            table_write_index <= copy_seq[5:0];
            table_write_data <= {copy_attempt, copy_status, copy_length};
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
    logic        stream_free;
    logic        read_to_stream;
    logic        queued_to_stream;
    logic        gap_join;
    logic [9:0]  gap_term;
    logic [9:0]  run_after_issue;
    logic [9:0]  base_after_issue;
    logic [9:0]  base_kept;
    logic        run_empties;

    assign output_free = !rl_valid || rl_ready;
    assign credit_ok = (credits != 3'd0) || cr_return;
    assign run_chunk = run_full ? 10'd256 : run_count;
    // Hold a growing run while nothing else waits, so that back-to-back missing numbers share one record
    assign issue_run = output_free && credit_ok && run_nonzero && (!stream_active || stream_first)
        && (run_full || !run_grew || !engine_idle);
    assign issue_beat = output_free && credit_ok && stream_active && !issue_run;
    assign issue = issue_run || issue_beat;
    assign stream_done = issue_beat && (stream_left == 5'd0);
    // Load the next packet into the stream in the cycle its predecessor issues its last beat
    assign stream_free = !stream_active || stream_done;
    assign queued_to_stream = queued_valid && stream_free;
    assign gap_join = engine_idle && gap_waiting;
    // Add the gap and the commit to both outcomes of the issue decision, and pick late
    assign gap_term = gap_join ? {2'd0, gap_count} : 10'd0;
    assign run_after_issue = run_full ? {run_count[9:8] - 2'd1, run_count[7:0]} : 10'd0;
    assign base_after_issue = run_after_issue + gap_term;
    assign base_kept = run_count + gap_term;
    assign run_empties = issue_run ? run_within : !run_nonzero;

    // Take the four outcomes of the issue and commit decisions with their flags, and pick late
    logic [9:0]  run_option [4];
    logic [2:0]  run_option_flags [4];

    assign run_option[0] = base_kept;
    assign run_option[1] = base_kept + 10'd1;
    assign run_option[2] = base_after_issue;
    assign run_option[3] = base_after_issue + 10'd1;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            run_option_flags[j] = run_flags(run_option[j]);
        end
    end
    assign read_to_stream = read_valid && stream_free && !queued_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            queued_valid <= 1'b0;
            stream_active <= 1'b0;
            run_count <= 10'd0;
            run_nonzero <= 1'b0;
            run_full <= 1'b0;
            run_within <= 1'b1;
            gap_count <= 8'd0;
            gap_waiting <= 1'b0;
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
            run_count <= run_option[{issue_run, commit_missing}];
            {run_nonzero, run_full, run_within} <= run_option_flags[{issue_run, commit_missing}];
            if (copy_load && gap) begin
                gap_count <= copy_seq - rp;
                gap_waiting <= (copy_seq != rp);
            end else if (gap_join) begin
                gap_count <= 8'd0;
                gap_waiting <= 1'b0;
            end
            run_grew <= commit_missing;
            credits <= credits - 3'(issue) + 3'(cr_return);
        end
    end

    // Start a run at rp, or behind it for a gap, whenever the run is empty after this cycle's record
    always_ff @(posedge clk) begin
        if (run_empties && commit_missing) begin
            run_start <= rp;
        end else if (run_empties && gap_join) begin
            run_start <= rp - gap_count;
        end else if (issue_run) begin
            run_start <= run_start + run_chunk[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (commit_packet) begin
            read_seq <= rp;
            read_slot <= rp_view_slot;
            read_base <= 11'({rp_view_slot, 5'd0}) - 11'({rp_view_slot, 1'b0});
            read_inferred <= (rp_view_state == HELD);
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

    // Free a released slot in the cycle its last word is read from its bank, which can be several cycles after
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

    // Register the other freed slots, then return them all and offer the lowest free one
    logic               writer_free;
    logic [6:0]         writer_free_slot;
    logic               copy_freed;
    logic [6:0]         copy_freed_slot;
    logic [PENDING-1:0] reload_freed;
    logic [6:0]         reload_freed_slot [PENDING];
    logic               release_freed;
    logic [SLOTS-1:0]   freed;
    logic [SLOTS-1:0]   offer_onehot;
    logic [6:0]         offer_index;
    logic               offer_found;
    logic               offer_load;
    logic               offer_short;
    logic               offer_swap;

    assign release_freed = read_out_valid && rl_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writer_free <= 1'b0;
            copy_freed <= 1'b0;
            reload_freed <= '0;
        end else begin
            writer_free <= free_valid;
            copy_freed <= copy_free;
            for (int k = 0; k < PENDING; k++) begin
                reload_freed[k] <= reload && pend_valid[k] && ((pend_state[k] == HELD) || (pend_state[k] == DELIVERED));
            end
        end
    end

    always_ff @(posedge clk) begin
        writer_free_slot <= free_slot;
        copy_freed_slot <= copy_free_slot;
        for (int k = 0; k < PENDING; k++) begin
            reload_freed_slot[k] <= pend_slot[k];
        end
    end

    // Offer a slot freed by a release or a copy at once when the map has none, which saves the cycle through the
    // map while slots are short
    logic        bypass_release;
    logic        bypass_copy;

    assign bypass_release = offer_load && !offer_found && release_freed;
    assign bypass_copy = offer_load && !offer_found && !release_freed && copy_freed;

    always_comb begin
        freed = '0;
        for (int s = 0; s < SLOTS; s++) begin
            freed[s] = (writer_free && (writer_free_slot == 7'(s)))
                || (copy_freed && !bypass_copy && (copy_freed_slot == 7'(s)))
                || (verdict_frees && (target_slot == 7'(s)))
                || (release_freed && !bypass_release && (read_out_slot == 7'(s)))
                || (offer_swap && (s == SLOTS - 1));
            for (int k = 0; k < PENDING; k++) begin
                freed[s] = freed[s] || (reload_freed[k] && (reload_freed_slot[k] == 7'(s)));
            end
        end
    end

    // Keep the lowest free slot of every group of eight as a registered one-hot, so that an offer only has to
    // pick the first group that has one
    logic [71:0] free_map_next;
    logic [7:0]  group_first [9];
    logic [8:0]  group_has;
    logic [8:0]  first_group;

    assign free_map_next = {3'd0, (free_map | freed) & ~(offer_load ? offer_onehot : '0)};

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

    // Put the short slot back and offer a full one as soon as the map has one, because the writer takes the
    // short slot only for a short packet
    assign offer_short = alloc_valid && (alloc_slot == 7'(SLOTS - 1));
    assign offer_swap = offer_short && offer_found && !alloc_take;
    assign offer_load = !alloc_valid || alloc_take || offer_swap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map <= '1;
            alloc_valid <= 1'b0;
        end else begin
            free_map <= free_map_next[SLOTS-1:0];
            if (offer_load) begin
                alloc_valid <= offer_found || bypass_release || bypass_copy;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bypass_release) begin
            alloc_slot <= read_out_slot;
        end else if (bypass_copy) begin
            alloc_slot <= copy_freed_slot;
        end else if (offer_load) begin
            alloc_slot <= offer_index;
        end
    end

    // Keep the consistency checks out of synthesis, which does not read assertions
`ifdef VERILATOR
    // Judge nothing before the first reset has acted, because a random start can leave rst_n high at first
    logic reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && rst_n && drain_now) begin
            drain_into_empty: assert (entry_state[drain_entry] == EMPTY);
        end
        for (int k = 0; k < PENDING; k++) begin
            if (reset_seen && rst_n && pend_valid[k]) begin
                pending_distance: assert ((pend_distance[k] == pend_seq[k] - rp)
                    && (pend_in_window[k] == (pend_distance[k] < 8'd64))
                    && (pend_at_rp[k] == (pend_distance[k] == 8'd0)));
            end
        end
        if (reset_seen && rst_n && !rp_touched) begin
            rp_view: assert ((rp_view_state == rp_state)
                && (((rp_state != HELD) && (rp_state != DELIVERED)) || (rp_view_slot == rp_slot)));
        end
        if (reset_seen && rst_n) begin
            gap_flag: assert (gap_waiting == (gap_count != 8'd0));
            run_flags_kept: assert ({run_nonzero, run_full, run_within} == run_flags(run_count));
            forced_flag: assert (forced == ((force_held != 7'd0) || (force_by_copy != 7'd0)
                || (force_by_verdict != 7'd0) || (force_by_event != 7'd0)));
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
            stale <= stale_now;
            dropped <= copy_dropped || verdict_dropped;
            missing <= issue_run ? run_chunk[8:0] : 9'd0;
            inferred <= commit_packet && (rp_view_state == HELD);
            retransmission <= copy_valid && (copy_attempt != 2'd0);
        end
    end

endmodule
