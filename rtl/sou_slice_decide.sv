module sou_slice_decide #(
  parameter int SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  input  logic                         r9_valid,
  input  logic [1:0]                   r9_kind,
  input  logic [6:0]                   r9_idx,
  input  logic [15:0]                  r9_conn,
  input  logic [23:0]                  r9_psn,
  input  logic [7:0]                   r9_lenm1,
  input  logic [13:0]                  r9_tag,
  input  logic                         r9_quiet,
  input  logic                         r9_same,
  input  logic                         r9_same_state,
  input  logic                         r9_same_fields,
  input  logic                         r9_same_wide,
  input  logic [8:0]                   r9_last,
  input  logic [7:0]                   r9_own_end,
  input  logic [255:0]                 r9_bm,
  input  logic [SLOTS-1:0][1:0]        r9_slot_state,
  input  logic [SLOTS-1:0][7:0]        r9_slot_first,
  input  logic [SLOTS-1:0][7:0]        r9_slot_lenm1,
  input  logic [SLOTS-1:0][13:0]       r9_slot_tag,
  input  logic [SLOTS-1:0][8:0]        r9_slot_last,
  input  logic [SLOTS-1:0][7:0]        r9_run_end,
  input  logic [SLOTS-1:0][SLOTS-1:0]  r9_run_set,
  input  logic [SLOTS-1:0][SLOTS-1:0]  r9_run_next,
  input  logic [SLOTS-1:0]             r9_at_base,
  input  logic [23:0]                  r9_base,
  input  logic [SLOTS-1:0]             r9_full,
  input  logic [SLOTS-1:0]             r9_sub1,
  input  logic [SLOTS-1:0]             r9_hit,
  input  logic                         r9_own_full,
  input  logic                         r9_own_sub1,
  input  logic                         r9_prev_hit,
  input  logic                         r9_prev_full,
  input  logic                         r9_off_top,
  input  logic                         r9_off_mid,
  input  logic [8:0]                   r9_off_low,
  input  logic [9:0]                   r9_end_low,
  input  logic [SLOTS-1:0][8:0]        r9_amount,
  input  logic [SLOTS-1:0]             r9_carry,
  input  logic [SLOTS-1:0]             r9_link_own,
  input  logic [SLOTS-1:0]             r9_link_pre,
  input  logic                         r9_own_at_base,
  input  logic [7:0]                   r9_own_gap,
  input  logic                         r9_own_carry,

  output logic                         q_valid,
  output logic [1:0]                   q_kind,
  output logic [6:0]                   q_idx,
  output logic [15:0]                  q_conn,
  output logic [255:0]                 q_bm,
  output logic [SLOTS-1:0][1:0]        q_slot_state,
  output logic [SLOTS-1:0][7:0]        q_slot_first,
  output logic [SLOTS-1:0][7:0]        q_slot_lenm1,
  output logic [SLOTS-1:0][13:0]       q_slot_tag,
  output logic [SLOTS-1:0][8:0]        q_slot_last,
  output logic [SLOTS-1:0][255:0]      q_slot_mask,
  output logic [SLOTS-1:0][7:0]        q_run_end,
  output logic [SLOTS-1:0][SLOTS-1:0]  q_run_set,
  output logic [SLOTS-1:0][SLOTS-1:0]  q_run_next,
  output logic [SLOTS-1:0]             q_at_base,
  output logic [23:0]                  q_base,
  output logic [8:0]                   q_advance,
  output logic                         q_wrote,
  output logic [SLOTS-1:0]             q_alloc,
  output logic                         q_changed,
  output logic                         q_base_changed,
  output logic                         q_accept,
  output logic                         q_completion,
  output logic [13:0]                  q_completion_tag,
  output logic                         q_complete,
  output logic                         q_stale,
  output logic                         q_outside,
  output logic                         q_sig_reject,
  output logic                         q_slot_full
);

  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] QUIET = 2'b01;
  localparam logic [1:0] PENDING = 2'b10;
  localparam logic [1:0] DONE = 2'b11;

  logic                        is_packet;
  logic                        is_signal;
  logic                        is_clear;
  logic [7:0]                  own_first;

  logic [255:0]                bm;
  logic [SLOTS-1:0][1:0]       slot_state;
  logic [SLOTS-1:0][7:0]       slot_first;
  logic [SLOTS-1:0][7:0]       slot_lenm1;
  logic [SLOTS-1:0][13:0]      slot_tag;
  logic [SLOTS-1:0][8:0]       slot_last;
  logic [SLOTS-1:0][7:0]       run_end;
  logic [SLOTS-1:0][SLOTS-1:0] run_set;
  logic [SLOTS-1:0][SLOTS-1:0] run_next;
  logic [SLOTS-1:0]            at_base;
  logic [23:0]                 base;

  logic [SLOTS-1:0]            valid;
  logic [SLOTS-1:0]            done;
  logic [SLOTS-1:0]            active;
  logic [SLOTS-1:0]            pending;
  logic [SLOTS-1:0]            hit;
  logic [SLOTS-1:0]            full;
  logic                        own_cleared;
  logic                        own_full;

  logic                        below;
  logic                        beyond;
  logic                        end_beyond;
  logic                        stale;
  logic                        outside;
  logic                        range_reject;

  logic                        packet_ok;
  logic                        covered_done;
  logic                        wrote;
  logic [SLOTS-1:0]            packet_complete;

  logic                        overlap;
  logic [SLOTS-1:0]            free_pick;
  logic                        signal_ok;
  logic [SLOTS-1:0]            alloc;
  logic                        own_done;

  logic [SLOTS-1:0]            link_own;
  logic [SLOTS-1:0]            link_pre;
  logic                        link_done;
  logic [SLOTS-1:0][SLOTS-1:0] run_next_linked;
  logic [7:0]                  own_run_end;
  logic [SLOTS-1:0]            own_run_set;
  logic [SLOTS-1:0]            own_run_next;
  logic                        own_at_base;
  logic [8:0]                  own_amount;
  logic                        own_carry;

  logic [SLOTS-1:0][8:0]       amount;
  logic [SLOTS-1:0]            carry;
  logic [7:0]                  own_end_gap;
  logic                        own_end_carry;

  logic [SLOTS-1:0]            complete;
  logic                        advance;
  logic [7:0]                  done_run_end;
  logic [SLOTS-1:0]            done_run_set;
  logic [SLOTS-1:0]            done_run_next;
  logic [8:0]                  done_amount;
  logic                        done_carry;
  logic [SLOTS-1:0]            freed;
  logic [SLOTS-1:0]            extend;
  logic [15:0]                 base_high_next;

  logic [SLOTS-1:0][1:0]       slot_state_next;
  logic [SLOTS-1:0][7:0]       slot_first_next;
  logic [SLOTS-1:0][7:0]       slot_lenm1_next;
  logic [SLOTS-1:0][13:0]      slot_tag_next;
  logic [SLOTS-1:0][8:0]       slot_last_next;
  logic [SLOTS-1:0][7:0]       run_end_next;
  logic [SLOTS-1:0][SLOTS-1:0] run_set_next;
  logic [SLOTS-1:0][SLOTS-1:0] run_next_next;
  logic [SLOTS-1:0]            at_base_next;
  logic [23:0]                 base_next;
  logic                        completion;
  logic [13:0]                 completion_tag;
  logic [SLOTS-1:0]            q_completed;

  assign is_packet = r9_kind == 2'd0;
  assign is_signal = r9_kind == 2'd1;
  assign is_clear = r9_kind[1];
  assign own_first = r9_psn[7:0];

  // State seen by the decision: the last decision when it was for the same
  // index, else the prepared state. Clears are kept apart from other records
  // of their index by the install sequence, so the shortcuts below ignore them.
  assign bm = r9_same_wide ? q_bm : r9_bm;
  assign slot_state = r9_same_state ? q_slot_state : r9_slot_state;
  assign run_end = r9_same_state ? q_run_end : r9_run_end;
  assign run_set = r9_same_state ? q_run_set : r9_run_set;
  assign run_next = r9_same_state ? q_run_next : r9_run_next;
  assign at_base = r9_same_state ? q_at_base : r9_at_base;
  assign slot_first = r9_same_fields ? q_slot_first : r9_slot_first;
  assign slot_lenm1 = r9_same_fields ? q_slot_lenm1 : r9_slot_lenm1;
  assign slot_tag = r9_same_fields ? q_slot_tag : r9_slot_tag;
  assign slot_last = r9_same_fields ? q_slot_last : r9_slot_last;
  assign base = r9_same_fields ? q_base : r9_base;

  // Slot answers. After a same-index packet only its own position can have
  // changed in another slot's range, and after a same-index signal only its
  // new slot has a new range.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      valid[j] = slot_state[j] != FREE;
      done[j] = slot_state[j] == DONE;
      active[j] = slot_state[j][1] ^ slot_state[j][0];
      pending[j] = slot_state[j] == PENDING;
      if (r9_same && q_alloc[j]) begin
        hit[j] = r9_prev_hit;
        full[j] = r9_prev_full;
      end else begin
        hit[j] = r9_hit[j];
        full[j] = r9_full[j] | (r9_same & q_wrote & r9_sub1[j]);
      end
    end
  end

  // The prepared answer predates the clears of the decision just ahead. A
  // range that decision completed and retired can share positions with this
  // signal's range, so any overlap with it means not full.
  assign own_cleared = r9_same & (|(q_completed & hit));
  assign own_full = (r9_own_full | (r9_same & q_wrote & r9_own_sub1)) & ~own_cleared;

  // window checks against the newest base: the prepared offsets, corrected
  // by the advance of the same-index record just ahead
  assign below = r9_off_low < q_advance;
  assign beyond = {1'b0, r9_off_low} >= ({1'b0, q_advance} + 10'd256);
  assign end_beyond = r9_end_low >= ({1'b0, q_advance} + 10'd256);

  always_comb begin
    if (r9_same) begin
      if (r9_off_top)
        stale = r9_off_mid | ~below;
      else
        stale = ~r9_off_mid & below;
      outside = ~stale & (r9_off_top | r9_off_mid | beyond);
      range_reject = ~stale & (r9_off_top | r9_off_mid | end_beyond);
    end else begin
      stale = r9_off_top;
      outside = ~r9_off_top & (r9_off_mid | r9_off_low[8]);
      range_reject = ~r9_off_top & (r9_off_mid | (r9_end_low >= 10'd256));
    end
  end

  // packet
  assign packet_ok = is_packet & ~stale & ~outside;
  assign covered_done = |(hit & done);
  assign wrote = packet_ok & ~covered_done;
  assign packet_complete = {SLOTS{packet_ok}} & hit & active & full;

  // signal: lowest free slot
  assign overlap = |(hit & valid);

  always_comb begin
    free_pick = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!valid[j])
        free_pick = SLOTS'(1) << j;
    end
  end

  assign signal_ok = is_signal & ~stale & ~range_reject & ~overlap & (|free_pick);
  assign alloc = {SLOTS{signal_ok}} & free_pick;
  assign own_done = signal_ok & own_full;

  // Neighbours of the new range, and the amount and carry of a run that
  // starts at the base. The prepared state has them from stage 9, the last
  // decision's state computes them here, straight from its registers.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (r9_same) begin
        link_own[k] = valid[k] & (q_slot_first[k] == r9_own_end);
        link_pre[k] = valid[k] & (q_run_end[k] == own_first);
        amount[k][7:0] = q_run_end[k] - q_base[7:0];
        amount[k][8] = q_run_end[k] == q_base[7:0];
        carry[k] = q_run_end[k] <= q_base[7:0];
      end else begin
        link_own[k] = valid[k] & r9_link_own[k];
        link_pre[k] = valid[k] & r9_link_pre[k];
        amount[k] = r9_amount[k];
        carry[k] = r9_carry[k];
      end
      run_next_linked[k] = link_pre[k] ? free_pick : run_next[k];
    end
  end

  always_comb begin
    if (r9_same) begin
      own_at_base = own_first == q_base[7:0];
      own_end_gap = r9_own_end - q_base[7:0];
      own_end_carry = r9_own_end <= q_base[7:0];
    end else begin
      own_at_base = r9_own_at_base;
      own_end_gap = r9_own_gap;
      own_end_carry = r9_own_carry;
    end
  end

  assign link_done = |(link_own & done);

  always_comb begin
    own_run_end = '0;
    own_run_set = free_pick;
    own_run_next = '0;
    own_amount = '0;
    own_carry = 1'b0;
    if (link_done) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (link_own[k]) begin
          own_run_end = own_run_end | run_end[k];
          own_run_set = own_run_set | run_set[k];
          own_run_next = own_run_next | run_next[k];
          own_amount = own_amount | amount[k];
          own_carry = own_carry | carry[k];
        end
      end
    end else begin
      own_run_end = r9_own_end;
      own_run_next = link_own;
      own_amount = {own_end_gap == 8'd0, own_end_gap};
      own_carry = own_end_carry;
    end
  end

  // the completing slot, its run and the base advance
  assign complete = packet_complete | (alloc & {SLOTS{own_done}});
  assign advance = (|(packet_complete & at_base)) | (own_done & own_at_base);

  always_comb begin
    done_run_end = own_done ? own_run_end : 8'd0;
    done_run_set = own_done ? own_run_set : '0;
    done_run_next = own_done ? own_run_next : '0;
    done_amount = own_done ? own_amount : 9'd0;
    done_carry = own_done & own_carry;
    for (int j = 0; j < SLOTS; j++) begin
      if (packet_complete[j]) begin
        done_run_end = done_run_end | run_end[j];
        done_run_set = done_run_set | run_set[j];
        done_run_next = done_run_next | run_next[j];
        done_amount = done_amount | amount[j];
        done_carry = done_carry | carry[j];
      end
    end
  end

  assign freed = advance ? done_run_set : '0;
  assign base_high_next = done_carry ? base[23:8] + 16'd1 : base[23:8];

  // slots whose run now reaches through the completed one
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      extend[j] = ~advance & ~complete[j] & ((|(run_next[j] & packet_complete)) | (own_done & link_pre[j]));
    end
  end

  // next state
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (is_clear || freed[j])
        slot_state_next[j] = FREE;
      else if (complete[j])
        slot_state_next[j] = DONE;
      else if (alloc[j])
        slot_state_next[j] = r9_quiet ? QUIET : PENDING;
      else
        slot_state_next[j] = slot_state[j];

      if (is_clear) begin
        slot_first_next[j] = '0;
        slot_lenm1_next[j] = '0;
        slot_tag_next[j] = '0;
        slot_last_next[j] = '0;
      end else if (alloc[j]) begin
        slot_first_next[j] = own_first;
        slot_lenm1_next[j] = r9_lenm1;
        slot_tag_next[j] = r9_tag;
        slot_last_next[j] = r9_last;
      end else begin
        slot_first_next[j] = slot_first[j];
        slot_lenm1_next[j] = slot_lenm1[j];
        slot_tag_next[j] = slot_tag[j];
        slot_last_next[j] = slot_last[j];
      end

      if (alloc[j]) begin
        run_end_next[j] = own_run_end;
        run_set_next[j] = own_run_set;
        run_next_next[j] = own_run_next & ~freed;
      end else if (extend[j]) begin
        run_end_next[j] = done_run_end;
        run_set_next[j] = run_set[j] | done_run_set;
        run_next_next[j] = done_run_next & ~freed;
      end else begin
        run_end_next[j] = run_end[j];
        run_set_next[j] = run_set[j];
        if (signal_ok)
          run_next_next[j] = run_next_linked[j] & ~freed;
        else
          run_next_next[j] = run_next[j] & ~freed;
      end
    end
  end

  always_comb begin
    if (is_clear)
      at_base_next = '0;
    else if (advance)
      at_base_next = done_run_next & ~freed;
    else if (signal_ok && own_at_base)
      at_base_next = at_base | free_pick;
    else
      at_base_next = at_base;
  end

  always_comb begin
    if (is_clear)
      base_next = r9_psn;
    else if (advance)
      base_next = {base_high_next, done_run_end};
    else
      base_next = base;
  end

  // outcome
  assign completion = (|(packet_complete & pending)) | (own_done & ~r9_quiet);

  always_comb begin
    completion_tag = own_done ? r9_tag : 14'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (packet_complete[j])
        completion_tag = completion_tag | slot_tag[j];
    end
  end

  // decision register
  logic q_clk;

  sou_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (r9_valid),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      q_valid <= 1'b0;
    else
      q_valid <= r9_valid;
  end

  always_ff @(posedge q_clk) begin
    q_kind <= r9_kind;
    q_idx <= r9_idx;
    q_conn <= r9_conn;
    q_slot_state <= slot_state_next;
    q_slot_first <= slot_first_next;
    q_slot_lenm1 <= slot_lenm1_next;
    q_slot_tag <= slot_tag_next;
    q_slot_last <= slot_last_next;
    q_run_end <= run_end_next;
    q_run_set <= run_set_next;
    q_run_next <= run_next_next;
    q_at_base <= at_base_next;
    q_base <= base_next;
    q_advance <= advance ? done_amount : 9'd0;
    q_wrote <= wrote;
    q_alloc <= alloc;
    q_completed <= complete;
    q_changed <= wrote | signal_ok | is_clear;
    q_base_changed <= advance | is_clear;
    q_accept <= packet_ok | signal_ok;
    q_completion <= completion;
    q_completion_tag <= completion_tag;
    q_complete <= |complete;
    q_stale <= ~is_clear & stale;
    q_outside <= is_packet & outside;
    q_sig_reject <= is_signal & ~stale & (range_reject | overlap);
    q_slot_full <= is_signal & ~stale & ~range_reject & ~overlap & ~(|free_pick);
  end

  // The bitmap leaves as the bitmap the decision saw plus its changes, which
  // are applied behind the register. This keeps the fan-out of the late
  // completion signals out of the loop, and the wide copy of wrote keeps that
  // load off the copy that the loop reads.
  logic [255:0]     q_bm_seen;
  logic [7:0]       q_position;
  logic             q_wrote_wide;
  logic [SLOTS-1:0] q_cleared;
  logic [255:0]     q_position_bit;
  logic [255:0]     q_clear_bits;

  always_ff @(posedge q_clk) begin
    q_bm_seen <= is_clear ? '0 : bm;
    q_position <= own_first;
    q_wrote_wide <= wrote;
    q_cleared <= complete;
  end

  // slot ranges of the new state
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    sou_slice_range u_slot_range (
      .first (q_slot_first[j]),
      .last  (q_slot_last[j]),
      .mask  (q_slot_mask[j])
    );
  end

  always_comb begin
    q_clear_bits = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (q_cleared[j])
        q_clear_bits = q_clear_bits | q_slot_mask[j];
    end
    for (int p = 0; p < 256; p++) begin
      q_position_bit[p] = q_wrote_wide & (q_position == p[7:0]);
    end
  end

  assign q_bm = (q_bm_seen | q_position_bit) & ~q_clear_bits;

endmodule
