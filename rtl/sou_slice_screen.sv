module sou_slice_screen #(
  parameter int SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  input  logic                         r8_valid,
  input  logic [1:0]                   r8_kind,
  input  logic [6:0]                   r8_idx,
  input  logic [15:0]                  r8_conn,
  input  logic [23:0]                  r8_psn,
  input  logic [7:0]                   r8_lenm1,
  input  logic [13:0]                  r8_tag,
  input  logic                         r8_quiet,
  input  logic                         r8_match_q,
  input  logic [255:0]                 r8_rmask,
  input  logic [8:0]                   r8_last,
  input  logic [7:0]                   r8_own_end,
  input  logic [23:0]                  r8_offset,
  input  logic [255:0]                 r8_bm,
  input  logic [SLOTS-1:0][1:0]        r8_slot_state,
  input  logic [SLOTS-1:0][7:0]        r8_slot_first,
  input  logic [SLOTS-1:0][7:0]        r8_slot_lenm1,
  input  logic [SLOTS-1:0][13:0]       r8_slot_tag,
  input  logic [SLOTS-1:0][8:0]        r8_slot_last,
  input  logic [SLOTS-1:0][7:0]        r8_run_end,
  input  logic [SLOTS-1:0][SLOTS-1:0]  r8_run_set,
  input  logic [SLOTS-1:0][SLOTS-1:0]  r8_run_next,
  input  logic [SLOTS-1:0]             r8_at_base,
  input  logic [23:0]                  r8_base,

  input  logic [255:0]                 q_bm,
  input  logic [SLOTS-1:0][1:0]        q_slot_state,
  input  logic [SLOTS-1:0][7:0]        q_slot_first,
  input  logic [SLOTS-1:0][7:0]        q_slot_lenm1,
  input  logic [SLOTS-1:0][13:0]       q_slot_tag,
  input  logic [SLOTS-1:0][8:0]        q_slot_last,
  input  logic [SLOTS-1:0][7:0]        q_run_end,
  input  logic [SLOTS-1:0][SLOTS-1:0]  q_run_set,
  input  logic [SLOTS-1:0][SLOTS-1:0]  q_run_next,
  input  logic [SLOTS-1:0]             q_at_base,
  input  logic [23:0]                  q_base,

  output logic                         r9_valid,
  output logic [1:0]                   r9_kind,
  output logic [6:0]                   r9_idx,
  output logic [15:0]                  r9_conn,
  output logic [23:0]                  r9_psn,
  output logic [7:0]                   r9_lenm1,
  output logic [13:0]                  r9_tag,
  output logic                         r9_quiet,
  output logic                         r9_same,
  output logic                         r9_same_state,
  output logic                         r9_same_fields,
  output logic                         r9_same_wide,
  output logic [255:0]                 r9_rmask,
  output logic [8:0]                   r9_last,
  output logic [7:0]                   r9_own_end,
  output logic [255:0]                 r9_bm,
  output logic [SLOTS-1:0][1:0]        r9_slot_state,
  output logic [SLOTS-1:0][7:0]        r9_slot_first,
  output logic [SLOTS-1:0][7:0]        r9_slot_lenm1,
  output logic [SLOTS-1:0][13:0]       r9_slot_tag,
  output logic [SLOTS-1:0][8:0]        r9_slot_last,
  output logic [SLOTS-1:0][7:0]        r9_run_end,
  output logic [SLOTS-1:0][SLOTS-1:0]  r9_run_set,
  output logic [SLOTS-1:0][SLOTS-1:0]  r9_run_next,
  output logic [SLOTS-1:0]             r9_at_base,
  output logic [23:0]                  r9_base,
  output logic [SLOTS-1:0]             r9_full,
  output logic [SLOTS-1:0]             r9_sub1,
  output logic [SLOTS-1:0]             r9_hit,
  output logic                         r9_own_full,
  output logic                         r9_own_sub1,
  output logic                         r9_prev_hit,
  output logic                         r9_prev_full,
  output logic                         r9_off_top,
  output logic                         r9_off_mid,
  output logic [8:0]                   r9_off_low,
  output logic [9:0]                   r9_end_low,
  output logic [SLOTS-1:0][8:0]        r9_amount,
  output logic [SLOTS-1:0]             r9_carry,
  output logic [SLOTS-1:0]             r9_link_own,
  output logic [SLOTS-1:0]             r9_link_pre,
  output logic                         r9_own_at_base,
  output logic [7:0]                   r9_own_gap,
  output logic                         r9_own_carry
);

  logic                        r9_clk;
  logic [255:0]                bm;
  logic [SLOTS-1:0][1:0]       slot_state;
  logic [SLOTS-1:0][7:0]       slot_first;
  logic [SLOTS-1:0][7:0]       slot_lenm1;
  logic [SLOTS-1:0][13:0]      slot_tag;
  logic [SLOTS-1:0][8:0]       slot_last;
  logic [SLOTS-1:0][255:0]     slot_mask;
  logic [SLOTS-1:0][7:0]       run_end;
  logic [SLOTS-1:0][SLOTS-1:0] run_set;
  logic [SLOTS-1:0][SLOTS-1:0] run_next;
  logic [SLOTS-1:0]            at_base;
  logic [23:0]                 base;
  logic [SLOTS-1:0][255:0]     missing;
  logic [SLOTS-1:0]            full;
  logic [SLOTS-1:0]            sub1;
  logic [SLOTS-1:0]            hit;
  logic [255:0]                own_missing;
  logic [23:0]                 offset;
  logic                        same;
  logic [SLOTS-1:0][8:0]       amount;
  logic [SLOTS-1:0]            carry;
  logic [SLOTS-1:0]            link_own;
  logic [SLOTS-1:0]            link_pre;

  // the decision two records ahead replaces the prepared state
  assign bm = r8_match_q ? q_bm : r8_bm;
  assign slot_state = r8_match_q ? q_slot_state : r8_slot_state;
  assign slot_first = r8_match_q ? q_slot_first : r8_slot_first;
  assign slot_lenm1 = r8_match_q ? q_slot_lenm1 : r8_slot_lenm1;
  assign slot_tag = r8_match_q ? q_slot_tag : r8_slot_tag;
  assign slot_last = r8_match_q ? q_slot_last : r8_slot_last;
  assign run_end = r8_match_q ? q_run_end : r8_run_end;
  assign run_set = r8_match_q ? q_run_set : r8_run_set;
  assign run_next = r8_match_q ? q_run_next : r8_run_next;
  assign at_base = r8_match_q ? q_at_base : r8_at_base;
  assign base = r8_match_q ? q_base : r8_base;

  // slot ranges
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    sou_slice_range u_slot_range (
      .first (slot_first[j]),
      .last  (slot_last[j]),
      .mask  (slot_mask[j])
    );
  end

  // The record now in R9 decides one cycle ahead of this one. Each slot also
  // gets its answer with that record's position set (sub1), and this record
  // gets its answers against that record's own range (prev_hit, prev_full).
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      missing[j] = slot_mask[j] & ~bm & ~r8_rmask;
      full[j] = ~|missing[j];
      sub1[j] = ~|(missing[j] & ~r9_rmask);
      hit[j] = |(slot_mask[j] & r8_rmask);
    end
  end

  assign own_missing = r8_rmask & ~bm;

  // offset from the base, split for the correction by the advance ahead
  assign offset = r8_match_q ? (r8_psn - q_base) : r8_offset;

  // neighbours of a new range, and advance amounts of runs from the base
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      link_own[j] = slot_first[j] == r8_own_end;
      link_pre[j] = run_end[j] == r8_psn[7:0];
      amount[j][7:0] = run_end[j] - base[7:0];
      amount[j][8] = run_end[j] == base[7:0];
      carry[j] = run_end[j] <= base[7:0];
    end
  end

  assign same = r9_valid & (r9_idx == r8_idx);

  sou_clock_gate u_r9_gate (
    .clk         (clk),
    .enable      (r8_valid),
    .test_enable (scan_en),
    .gated_clk   (r9_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      r9_valid <= 1'b0;
    else
      r9_valid <= r8_valid;
  end

  always_ff @(posedge r9_clk) begin
    r9_kind <= r8_kind;
    r9_idx <= r8_idx;
    r9_conn <= r8_conn;
    r9_psn <= r8_psn;
    r9_lenm1 <= r8_lenm1;
    r9_tag <= r8_tag;
    r9_quiet <= r8_quiet;
    // copies of one flag, each selecting one group of the decision's inputs
    r9_same <= same;
    r9_same_state <= same;
    r9_same_fields <= same;
    r9_same_wide <= same;
    r9_rmask <= r8_rmask;
    r9_last <= r8_last;
    r9_own_end <= r8_own_end;
  end

  always_ff @(posedge r9_clk) begin
    r9_bm <= bm;
    r9_slot_state <= slot_state;
    r9_slot_first <= slot_first;
    r9_slot_lenm1 <= slot_lenm1;
    r9_slot_tag <= slot_tag;
    r9_slot_last <= slot_last;
    r9_run_end <= run_end;
    r9_run_set <= run_set;
    r9_run_next <= run_next;
    r9_at_base <= at_base;
    r9_base <= base;
  end

  always_ff @(posedge r9_clk) begin
    r9_full <= full;
    r9_sub1 <= sub1;
    r9_hit <= hit;
    r9_own_full <= ~|own_missing;
    r9_own_sub1 <= ~|(own_missing & ~r9_rmask);
    r9_prev_hit <= |(r8_rmask & r9_rmask);
    r9_prev_full <= ~|(r9_rmask & ~bm & ~r8_rmask);
    r9_off_top <= offset[23];
    r9_off_mid <= |offset[22:9];
    r9_off_low <= offset[8:0];
    r9_end_low <= {1'b0, offset[8:0]} + {2'b00, r8_lenm1};
    r9_amount <= amount;
    r9_carry <= carry;
    r9_link_own <= link_own;
    r9_link_pre <= link_pre;
    r9_own_at_base <= r8_psn[7:0] == base[7:0];
    r9_own_gap <= r8_own_end - base[7:0];
    r9_own_carry <= r8_own_end <= base[7:0];
  end

endmodule
