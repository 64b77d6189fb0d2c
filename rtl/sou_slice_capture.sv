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
  output logic [255:0]             r7_bm,
  output logic [SLOTS-1:0][1:0]    r7_slot_state,
  output logic [SLOTS-1:0][7:0]    r7_slot_first,
  output logic [SLOTS-1:0][7:0]    r7_slot_lenm1,
  output logic [SLOTS-1:0][13:0]   r7_slot_tag,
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

  always_ff @(posedge r7_clk) begin
    if (r6_match_q) begin
      r7_bm <= q_bm;
      r7_slot_state <= q_slot_state;
      r7_slot_first <= q_slot_first;
      r7_slot_lenm1 <= q_slot_lenm1;
      r7_slot_tag <= q_slot_tag;
      r7_base <= q_base;
    end else if (r6_match_q1) begin
      r7_bm <= q1_bm;
      r7_slot_state <= q1_slot_state;
      r7_slot_first <= q1_slot_first;
      r7_slot_lenm1 <= q1_slot_lenm1;
      r7_slot_tag <= q1_slot_tag;
      r7_base <= q1_base;
    end else begin
      r7_bm <= macro_bitmap;
      for (int j = 0; j < SLOTS; j++) begin
        r7_slot_state[j] <= macro_slots[j][31:30];
        r7_slot_first[j] <= macro_slots[j][29:22];
        r7_slot_lenm1[j] <= macro_slots[j][21:14];
        r7_slot_tag[j] <= macro_slots[j][13:0];
      end
      r7_base <= history_hit ? history_base : r6_base;
    end
  end

endmodule
