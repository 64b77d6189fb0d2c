module sou_slice_prepare #(
  parameter int SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  input  logic                         r7_valid,
  input  logic [1:0]                   r7_kind,
  input  logic [6:0]                   r7_idx,
  input  logic [15:0]                  r7_conn,
  input  logic [23:0]                  r7_psn,
  input  logic [7:0]                   r7_lenm1,
  input  logic [13:0]                  r7_tag,
  input  logic                         r7_quiet,
  input  logic                         r7_match_q,
  input  logic [8:0]                   r7_last,
  input  logic [255:0]                 r7_bm,
  input  logic [SLOTS-1:0][1:0]        r7_slot_state,
  input  logic [SLOTS-1:0][7:0]        r7_slot_first,
  input  logic [SLOTS-1:0][7:0]        r7_slot_lenm1,
  input  logic [SLOTS-1:0][13:0]       r7_slot_tag,
  input  logic [SLOTS-1:0][8:0]        r7_slot_last,
  input  logic [23:0]                  r7_base,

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

  input  logic                         r9_valid,
  input  logic [6:0]                   r9_idx,

  output logic                         r8_valid,
  output logic [1:0]                   r8_kind,
  output logic [6:0]                   r8_idx,
  output logic [15:0]                  r8_conn,
  output logic [23:0]                  r8_psn,
  output logic [7:0]                   r8_lenm1,
  output logic [13:0]                  r8_tag,
  output logic                         r8_quiet,
  output logic                         r8_match_q,
  output logic [255:0]                 r8_rmask,
  output logic [8:0]                   r8_last,
  output logic [7:0]                   r8_own_end,
  output logic [23:0]                  r8_offset,
  output logic [255:0]                 r8_bm,
  output logic [SLOTS-1:0][1:0]        r8_slot_state,
  output logic [SLOTS-1:0][7:0]        r8_slot_first,
  output logic [SLOTS-1:0][7:0]        r8_slot_lenm1,
  output logic [SLOTS-1:0][13:0]       r8_slot_tag,
  output logic [SLOTS-1:0][8:0]        r8_slot_last,
  output logic [SLOTS-1:0][7:0]        r8_run_end,
  output logic [SLOTS-1:0][SLOTS-1:0]  r8_run_set,
  output logic [SLOTS-1:0][SLOTS-1:0]  r8_run_next,
  output logic [SLOTS-1:0]             r8_at_base,
  output logic [23:0]                  r8_base
);

  logic                        r8_clk;
  logic [255:0]                rmask;
  logic [SLOTS-1:0][7:0]       slot_end;
  logic [SLOTS-1:0][7:0]       run_end;
  logic [SLOTS-1:0][SLOTS-1:0] run_set;
  logic [SLOTS-1:0][SLOTS-1:0] run_next;
  logic [SLOTS-1:0]            at_base;

  // record mask: the packet's own position, or the signal's range
  sou_slice_range u_record_range (
    .first (r7_psn[7:0]),
    .last  (r7_last),
    .mask  (rmask)
  );

  // slot ends
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_end[j] = r7_slot_last[j][7:0] + 8'd1;
      at_base[j] = (r7_slot_state[j] != 2'b00) & (r7_slot_first[j] == r7_base[7:0]);
    end
  end

  // runs of done slots behind each slot
  sou_slice_runs #(
    .SLOTS (SLOTS)
  ) u_runs (
    .slot_state (r7_slot_state),
    .slot_first (r7_slot_first),
    .slot_end   (slot_end),
    .run_end    (run_end),
    .run_set    (run_set),
    .run_next   (run_next)
  );

  sou_clock_gate u_r8_gate (
    .clk         (clk),
    .enable      (r7_valid),
    .test_enable (scan_en),
    .gated_clk   (r8_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      r8_valid <= 1'b0;
    else
      r8_valid <= r7_valid;
  end

  always_ff @(posedge r8_clk) begin
    r8_kind <= r7_kind;
    r8_idx <= r7_idx;
    r8_conn <= r7_conn;
    r8_psn <= r7_psn;
    r8_lenm1 <= r7_lenm1;
    r8_tag <= r7_tag;
    r8_quiet <= r7_quiet;
    r8_match_q <= r9_valid & (r9_idx == r7_idx);
    r8_rmask <= rmask;
    r8_last <= r7_last;
    r8_own_end <= r7_last[7:0] + 8'd1;
    r8_offset <= r7_match_q ? (r7_psn - q_base) : (r7_psn - r7_base);
  end

  // the decision three records ahead replaces the captured state
  always_ff @(posedge r8_clk) begin
    if (r7_match_q) begin
      r8_bm <= q_bm;
      r8_slot_state <= q_slot_state;
      r8_slot_first <= q_slot_first;
      r8_slot_lenm1 <= q_slot_lenm1;
      r8_slot_tag <= q_slot_tag;
      r8_slot_last <= q_slot_last;
      r8_run_end <= q_run_end;
      r8_run_set <= q_run_set;
      r8_run_next <= q_run_next;
      r8_at_base <= q_at_base;
      r8_base <= q_base;
    end else begin
      r8_bm <= r7_bm;
      r8_slot_state <= r7_slot_state;
      r8_slot_first <= r7_slot_first;
      r8_slot_lenm1 <= r7_slot_lenm1;
      r8_slot_tag <= r7_slot_tag;
      r8_slot_last <= r7_slot_last;
      r8_run_end <= run_end;
      r8_run_set <= run_set;
      r8_run_next <= run_next;
      r8_at_base <= at_base;
      r8_base <= r7_base;
    end
  end

endmodule
