module sou_slice_capture #(
  parameter int SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     r6_valid,
  input  logic [1:0]               r6_kind,
  input  logic [6:0]               r6_idx,
  input  logic [15:0]              r6_conn,
  input  logic [23:0]              r6_psn,
  input  logic [7:0]               r6_lenm1,
  input  logic [13:0]              r6_tag,
  input  logic                     r6_quiet,
  input  logic [23:0]              r6_base,
  input  logic                     r6_match_q,
  input  logic                     r6_match_q1,

  input  logic [255:0]             macro_bitmap,
  input  logic [SLOTS-1:0][31:0]   macro_slots,
  input  logic                     history_hit,
  input  logic [23:0]              history_base,

  input  logic                     q_valid,
  input  logic [255:0]             q_bm,
  input  logic [SLOTS-1:0][1:0]    q_slot_state,
  input  logic [SLOTS-1:0][7:0]    q_slot_first,
  input  logic [SLOTS-1:0][7:0]    q_slot_lenm1,
  input  logic [SLOTS-1:0][13:0]   q_slot_tag,
  input  logic [23:0]              q_base,

  input  logic                     r9_valid,
  input  logic [6:0]               r9_idx,

  output logic                     r7_valid,
  output logic [1:0]               r7_kind,
  output logic [6:0]               r7_idx,
  output logic [15:0]              r7_conn,
  output logic [23:0]              r7_psn,
  output logic [7:0]               r7_lenm1,
  output logic [13:0]              r7_tag,
  output logic                     r7_quiet,
  output logic                     r7_match_q,
  output logic [8:0]               r7_last,
  output logic [255:0]             r7_bm,
  output logic [SLOTS-1:0][1:0]    r7_slot_state,
  output logic [SLOTS-1:0][7:0]    r7_slot_first,
  output logic [SLOTS-1:0][7:0]    r7_slot_lenm1,
  output logic [SLOTS-1:0][13:0]   r7_slot_tag,
  output logic [SLOTS-1:0][8:0]    r7_slot_last,
  output logic [23:0]              r7_base
);

  logic                   q_clk;
  logic                   r7_clk;

  logic [255:0]           q1_bm;
  logic [SLOTS-1:0][1:0]  q1_slot_state;
  logic [SLOTS-1:0][7:0]  q1_slot_first;
  logic [SLOTS-1:0][7:0]  q1_slot_lenm1;
  logic [SLOTS-1:0][13:0] q1_slot_tag;
  logic [23:0]            q1_base;

  logic [255:0]           bm;
  logic [SLOTS-1:0][1:0]  slot_state;
  logic [SLOTS-1:0][7:0]  slot_first;
  logic [SLOTS-1:0][7:0]  slot_lenm1;
  logic [SLOTS-1:0][13:0] slot_tag;
  logic [23:0]            base;

  // decision delayed by one cycle, for the record whose read met its write
  sou_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (q_valid),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q1_bm <= q_bm;
    q1_slot_state <= q_slot_state;
    q1_slot_first <= q_slot_first;
    q1_slot_lenm1 <= q_slot_lenm1;
    q1_slot_tag <= q_slot_tag;
    q1_base <= q_base;
  end

  // state source: last decision, the one before it, else the macros
  sou_clock_gate u_r7_gate (
    .clk         (clk),
    .enable      (r6_valid),
    .test_enable (scan_en),
    .gated_clk   (r7_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      r7_valid <= 1'b0;
    else
      r7_valid <= r6_valid;
  end

  always_ff @(posedge r7_clk) begin
    r7_kind <= r6_kind;
    r7_idx <= r6_idx;
    r7_conn <= r6_conn;
    r7_psn <= r6_psn;
    r7_lenm1 <= r6_lenm1;
    r7_tag <= r6_tag;
    r7_quiet <= r6_quiet;
    r7_match_q <= r9_valid & (r9_idx == r6_idx);
  end

  always_comb begin
    if (r6_match_q) begin
      bm = q_bm;
      slot_state = q_slot_state;
      slot_first = q_slot_first;
      slot_lenm1 = q_slot_lenm1;
      slot_tag = q_slot_tag;
      base = q_base;
    end else if (r6_match_q1) begin
      bm = q1_bm;
      slot_state = q1_slot_state;
      slot_first = q1_slot_first;
      slot_lenm1 = q1_slot_lenm1;
      slot_tag = q1_slot_tag;
      base = q1_base;
    end else begin
      bm = macro_bitmap;
      for (int j = 0; j < SLOTS; j++) begin
        slot_state[j] = macro_slots[j][31:30];
        slot_first[j] = macro_slots[j][29:22];
        slot_lenm1[j] = macro_slots[j][21:14];
        slot_tag[j] = macro_slots[j][13:0];
      end
      base = history_hit ? history_base : r6_base;
    end
  end

  // last positions, with the wrap past position 255 in the top bit
  always_ff @(posedge r7_clk) begin
    r7_bm <= bm;
    r7_slot_state <= slot_state;
    r7_slot_first <= slot_first;
    r7_slot_lenm1 <= slot_lenm1;
    r7_slot_tag <= slot_tag;
    r7_base <= base;
    for (int j = 0; j < SLOTS; j++) begin
      r7_slot_last[j] <= {1'b0, slot_first[j]} + {1'b0, slot_lenm1[j]};
    end
    if (r6_kind == 2'd1)
      r7_last <= {1'b0, r6_psn[7:0]} + {1'b0, r6_lenm1};
    else
      r7_last <= {1'b0, r6_psn[7:0]};
  end

endmodule
