module sou_slice #(
  parameter int SLOTS = 4,
  parameter int BASE_HISTORY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        rec_valid,
  input  logic [1:0]  rec_kind,
  input  logic [6:0]  rec_idx,
  input  logic [15:0] rec_conn,
  input  logic [23:0] rec_psn,
  input  logic [7:0]  rec_lenm1,
  input  logic [13:0] rec_tag,
  input  logic        rec_quiet,
  input  logic [23:0] rec_base,

  output logic        ready,
  output logic        cpl_valid,
  output logic [15:0] cpl_conn,
  output logic [13:0] cpl_tag,
  output logic        prg_valid,
  output logic [2:0]  prg_slot,
  output logic [8:0]  prg_missing,
  output logic [15:0] prg_conn,
  output logic        upd_valid,
  output logic [6:0]  upd_idx,
  output logic [23:0] upd_base,
  output logic        retire,
  output logic        ev_stale,
  output logic        ev_outside,
  output logic        ev_sig_reject,
  output logic        ev_slot_full,
  output logic        ev_complete
);

  localparam int SLOT_MACROS = (SLOTS + 1) / 2;
  localparam logic [1:0] CLEAR = 2'd2;

  // chains are stitched after placement
  assign scan_out = '0;

  logic rst_sync_n;

  sou_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Stage 5: input register. The macro read address has a register of its
  // own, because six macro pins per bit would load the compare logic.
  logic        r5_valid;
  logic [1:0]  r5_kind;
  logic [6:0]  r5_idx;
  logic [6:0]  r5_read_idx;
  logic [15:0] r5_conn;
  logic [23:0] r5_psn;
  logic [7:0]  r5_lenm1;
  logic [13:0] r5_tag;
  logic        r5_quiet;
  logic [23:0] r5_base;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      r5_valid <= 1'b0;
    else
      r5_valid <= rec_valid;
  end

  always_ff @(posedge clk) begin
    r5_kind <= rec_kind;
    r5_idx <= rec_idx;
    r5_read_idx <= rec_idx;
    r5_conn <= rec_conn;
    r5_psn <= rec_psn;
    r5_lenm1 <= rec_lenm1;
    r5_tag <= rec_tag;
    r5_quiet <= rec_quiet;
    r5_base <= rec_base;
  end

  // clear of every macro word after reset
  logic       clearing;
  logic [6:0] clear_addr;
  logic       clearing_next;
  logic [6:0] clear_addr_next;

  assign clearing_next = clearing & (clear_addr != 7'd127);
  assign clear_addr_next = clearing ? clear_addr + 7'd1 : clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      ready <= 1'b0;
    end else begin
      clearing <= clearing_next;
      clear_addr <= clear_addr_next;
      ready <= ~clearing_next;
    end
  end

  // the deciding record and the decision register, read back by earlier stages
  logic                        r9_valid;
  logic [6:0]                  r9_idx;
  logic                        q_valid;
  logic [1:0]                  q_kind;
  logic [6:0]                  q_idx;
  logic [15:0]                 q_conn;
  logic [255:0]                q_bm;
  logic [SLOTS-1:0][1:0]       q_slot_state;
  logic [SLOTS-1:0][7:0]       q_slot_first;
  logic [SLOTS-1:0][7:0]       q_slot_lenm1;
  logic [SLOTS-1:0][13:0]      q_slot_tag;
  logic [SLOTS-1:0][8:0]       q_slot_last;
  logic [SLOTS-1:0][255:0]     q_slot_mask;
  logic [SLOTS-1:0][7:0]       q_run_end;
  logic [SLOTS-1:0][SLOTS-1:0] q_run_set;
  logic [SLOTS-1:0][SLOTS-1:0] q_run_next;
  logic [SLOTS-1:0]            q_at_base;
  logic [23:0]                 q_base;
  logic [8:0]                  q_advance;
  logic                        q_wrote;
  logic [SLOTS-1:0]            q_alloc;
  logic                        q_changed;
  logic                        q_base_changed;
  logic                        q_accept;
  logic                        q_completion;
  logic [13:0]                 q_completion_tag;
  logic                        q_complete;
  logic                        q_stale;
  logic                        q_outside;
  logic                        q_sig_reject;
  logic                        q_slot_full;

  // macros: four bitmap quarters and two slots per slot macro
  logic [255:0]                    macro_bitmap;
  logic [SLOT_MACROS*2-1:0][31:0]  macro_slot_words;
  logic [SLOTS-1:0][31:0]          macro_slots;
  logic [SLOT_MACROS*2-1:0][31:0]  write_slot_words;
  logic                            write_enable;
  logic [6:0]                      write_addr;
  logic [255:0]                    write_bitmap;
  logic [SLOT_MACROS*2-1:0][31:0]  write_slots;

  always_comb begin
    write_slot_words = '0;
    for (int j = 0; j < SLOTS; j++) begin
      write_slot_words[j] = {q_slot_state[j], q_slot_first[j], q_slot_lenm1[j], q_slot_tag[j]};
    end
  end

  // The write address has a register of its own, loaded with the index of
  // the record that decides in this cycle, so that no multiplexer drives the
  // macro pins.
  logic write_clear;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_clear <= 1'b1;
      write_addr <= '0;
    end else begin
      write_clear <= clearing_next;
      write_addr <= clearing_next ? clear_addr_next : r9_idx;
    end
  end

  assign write_enable = write_clear | (q_valid & q_changed);
  assign write_bitmap = write_clear ? '0 : q_bm;
  assign write_slots = write_clear ? '0 : write_slot_words;

  for (genvar m = 0; m < 4; m++) begin : g_bitmap
    sou_sram_128x64 u_bitmap (
      .clk     (clk),
      .rd_en   (r5_valid),
      .rd_addr (r5_read_idx),
      .rd_data (macro_bitmap[64 * m +: 64]),
      .wr_en   (write_enable),
      .wr_addr (write_addr),
      .wr_data (write_bitmap[64 * m +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slots
    sou_sram_128x64 u_slots (
      .clk     (clk),
      .rd_en   (r5_valid),
      .rd_addr (r5_read_idx),
      .rd_data ({macro_slot_words[2 * m + 1], macro_slot_words[2 * m]}),
      .wr_en   (write_enable),
      .wr_addr (write_addr),
      .wr_data ({write_slots[2 * m + 1], write_slots[2 * m]}),
      .wr_mask ({64{1'b1}})
    );
  end

  assign macro_slots = macro_slot_words[SLOTS-1:0];

  // stage 6: macro read; a clear carries its base in the PSN field
  logic        r6_valid;
  logic [1:0]  r6_kind;
  logic [6:0]  r6_idx;
  logic [15:0] r6_conn;
  logic [23:0] r6_psn;
  logic [7:0]  r6_lenm1;
  logic [13:0] r6_tag;
  logic        r6_quiet;
  logic [23:0] r6_base;
  logic        r6_match_q;
  logic        r6_match_q1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      r6_valid <= 1'b0;
    else
      r6_valid <= r5_valid;
  end

  always_ff @(posedge clk) begin
    r6_kind <= r5_kind;
    r6_idx <= r5_idx;
    r6_conn <= r5_conn;
    r6_psn <= (r5_kind == CLEAR) ? r5_base : r5_psn;
    r6_lenm1 <= r5_lenm1;
    r6_tag <= r5_tag;
    r6_quiet <= r5_quiet;
    r6_base <= r5_base;
    r6_match_q <= r9_valid & (r9_idx == r5_idx);
    r6_match_q1 <= q_valid & (q_idx == r5_idx);
  end

  // Bases issued since the admission read the carried one. The admission
  // writes an advance to its base macro at the end of the fourth cycle after
  // the decision, so a carried base can miss the twelve records ahead. The
  // decision, stages 8 and 9, Q and Q1 cover five, and entries 1 to 7 of the
  // history the rest.
  logic        history_hit;
  logic [23:0] history_base;

  sou_slice_history #(
    .DEPTH (BASE_HISTORY)
  ) u_history (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .push_valid (q_valid & q_base_changed),
    .push_idx   (q_idx),
    .push_base  (q_base),
    .lookup_idx (r6_idx),
    .hit        (history_hit),
    .hit_base   (history_base)
  );

  // stage 7: state capture
  logic                   r7_valid;
  logic [1:0]             r7_kind;
  logic [6:0]             r7_idx;
  logic [15:0]            r7_conn;
  logic [23:0]            r7_psn;
  logic [7:0]             r7_lenm1;
  logic [13:0]            r7_tag;
  logic                   r7_quiet;
  logic                   r7_match_q;
  logic [8:0]             r7_last;
  logic [255:0]           r7_bm;
  logic [SLOTS-1:0][1:0]  r7_slot_state;
  logic [SLOTS-1:0][7:0]  r7_slot_first;
  logic [SLOTS-1:0][7:0]  r7_slot_lenm1;
  logic [SLOTS-1:0][13:0] r7_slot_tag;
  logic [SLOTS-1:0][8:0]  r7_slot_last;
  logic [23:0]            r7_base;

  sou_slice_capture #(
    .SLOTS (SLOTS)
  ) u_capture (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .r6_valid      (r6_valid),
    .r6_kind       (r6_kind),
    .r6_idx        (r6_idx),
    .r6_conn       (r6_conn),
    .r6_psn        (r6_psn),
    .r6_lenm1      (r6_lenm1),
    .r6_tag        (r6_tag),
    .r6_quiet      (r6_quiet),
    .r6_base       (r6_base),
    .r6_match_q    (r6_match_q),
    .r6_match_q1   (r6_match_q1),
    .macro_bitmap  (macro_bitmap),
    .macro_slots   (macro_slots),
    .history_hit   (history_hit),
    .history_base  (history_base),
    .q_valid       (q_valid),
    .q_bm          (q_bm),
    .q_slot_state  (q_slot_state),
    .q_slot_first  (q_slot_first),
    .q_slot_lenm1  (q_slot_lenm1),
    .q_slot_tag    (q_slot_tag),
    .q_base        (q_base),
    .r9_valid      (r9_valid),
    .r9_idx        (r9_idx),
    .r7_valid      (r7_valid),
    .r7_kind       (r7_kind),
    .r7_idx        (r7_idx),
    .r7_conn       (r7_conn),
    .r7_psn        (r7_psn),
    .r7_lenm1      (r7_lenm1),
    .r7_tag        (r7_tag),
    .r7_quiet      (r7_quiet),
    .r7_match_q    (r7_match_q),
    .r7_last       (r7_last),
    .r7_bm         (r7_bm),
    .r7_slot_state (r7_slot_state),
    .r7_slot_first (r7_slot_first),
    .r7_slot_lenm1 (r7_slot_lenm1),
    .r7_slot_tag   (r7_slot_tag),
    .r7_slot_last  (r7_slot_last),
    .r7_base       (r7_base)
  );

  // stage 8: record range and runs of done slots
  logic                        r8_valid;
  logic [1:0]                  r8_kind;
  logic [6:0]                  r8_idx;
  logic [15:0]                 r8_conn;
  logic [23:0]                 r8_psn;
  logic [7:0]                  r8_lenm1;
  logic [13:0]                 r8_tag;
  logic                        r8_quiet;
  logic                        r8_match_q;
  logic [255:0]                r8_rmask;
  logic [8:0]                  r8_last;
  logic [7:0]                  r8_own_end;
  logic [23:0]                 r8_offset;
  logic [255:0]                r8_bm;
  logic [SLOTS-1:0][1:0]       r8_slot_state;
  logic [SLOTS-1:0][7:0]       r8_slot_first;
  logic [SLOTS-1:0][7:0]       r8_slot_lenm1;
  logic [SLOTS-1:0][13:0]      r8_slot_tag;
  logic [SLOTS-1:0][8:0]       r8_slot_last;
  logic [SLOTS-1:0][7:0]       r8_run_end;
  logic [SLOTS-1:0][SLOTS-1:0] r8_run_set;
  logic [SLOTS-1:0][SLOTS-1:0] r8_run_next;
  logic [SLOTS-1:0]            r8_at_base;
  logic [23:0]                 r8_base;

  sou_slice_prepare #(
    .SLOTS (SLOTS)
  ) u_prepare (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .r7_valid      (r7_valid),
    .r7_kind       (r7_kind),
    .r7_idx        (r7_idx),
    .r7_conn       (r7_conn),
    .r7_psn        (r7_psn),
    .r7_lenm1      (r7_lenm1),
    .r7_tag        (r7_tag),
    .r7_quiet      (r7_quiet),
    .r7_match_q    (r7_match_q),
    .r7_last       (r7_last),
    .r7_bm         (r7_bm),
    .r7_slot_state (r7_slot_state),
    .r7_slot_first (r7_slot_first),
    .r7_slot_lenm1 (r7_slot_lenm1),
    .r7_slot_tag   (r7_slot_tag),
    .r7_slot_last  (r7_slot_last),
    .r7_base       (r7_base),
    .q_bm          (q_bm),
    .q_slot_state  (q_slot_state),
    .q_slot_first  (q_slot_first),
    .q_slot_lenm1  (q_slot_lenm1),
    .q_slot_tag    (q_slot_tag),
    .q_slot_last   (q_slot_last),
    .q_run_end     (q_run_end),
    .q_run_set     (q_run_set),
    .q_run_next    (q_run_next),
    .q_at_base     (q_at_base),
    .q_base        (q_base),
    .r9_valid      (r9_valid),
    .r9_idx        (r9_idx),
    .r8_valid      (r8_valid),
    .r8_kind       (r8_kind),
    .r8_idx        (r8_idx),
    .r8_conn       (r8_conn),
    .r8_psn        (r8_psn),
    .r8_lenm1      (r8_lenm1),
    .r8_tag        (r8_tag),
    .r8_quiet      (r8_quiet),
    .r8_match_q    (r8_match_q),
    .r8_rmask      (r8_rmask),
    .r8_last       (r8_last),
    .r8_own_end    (r8_own_end),
    .r8_offset     (r8_offset),
    .r8_bm         (r8_bm),
    .r8_slot_state (r8_slot_state),
    .r8_slot_first (r8_slot_first),
    .r8_slot_lenm1 (r8_slot_lenm1),
    .r8_slot_tag   (r8_slot_tag),
    .r8_slot_last  (r8_slot_last),
    .r8_run_end    (r8_run_end),
    .r8_run_set    (r8_run_set),
    .r8_run_next   (r8_run_next),
    .r8_at_base    (r8_at_base),
    .r8_base       (r8_base)
  );

  // stage 9: slot ranges, reductions and offsets
  logic [1:0]                  r9_kind;
  logic [15:0]                 r9_conn;
  logic [23:0]                 r9_psn;
  logic [7:0]                  r9_lenm1;
  logic [13:0]                 r9_tag;
  logic                        r9_quiet;
  logic                        r9_same;
  logic                        r9_same_state;
  logic                        r9_same_fields;
  logic                        r9_same_wide;
  logic [255:0]                r9_rmask;
  logic [8:0]                  r9_last;
  logic [7:0]                  r9_own_end;
  logic [255:0]                r9_bm;
  logic [SLOTS-1:0][1:0]       r9_slot_state;
  logic [SLOTS-1:0][7:0]       r9_slot_first;
  logic [SLOTS-1:0][7:0]       r9_slot_lenm1;
  logic [SLOTS-1:0][13:0]      r9_slot_tag;
  logic [SLOTS-1:0][8:0]       r9_slot_last;
  logic [SLOTS-1:0][7:0]       r9_run_end;
  logic [SLOTS-1:0][SLOTS-1:0] r9_run_set;
  logic [SLOTS-1:0][SLOTS-1:0] r9_run_next;
  logic [SLOTS-1:0]            r9_at_base;
  logic [23:0]                 r9_base;
  logic [SLOTS-1:0]            r9_full;
  logic [SLOTS-1:0]            r9_sub1;
  logic [SLOTS-1:0]            r9_hit;
  logic                        r9_own_full;
  logic                        r9_own_sub1;
  logic                        r9_prev_hit;
  logic                        r9_prev_full;
  logic                        r9_off_top;
  logic                        r9_off_mid;
  logic [8:0]                  r9_off_low;
  logic [9:0]                  r9_end_low;
  logic [SLOTS-1:0][8:0]       r9_amount;
  logic [SLOTS-1:0]            r9_carry;
  logic [SLOTS-1:0]            r9_link_own;
  logic [SLOTS-1:0]            r9_link_pre;
  logic                        r9_own_at_base;
  logic [7:0]                  r9_own_gap;
  logic                        r9_own_carry;

  sou_slice_screen #(
    .SLOTS (SLOTS)
  ) u_screen (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .r8_valid      (r8_valid),
    .r8_kind       (r8_kind),
    .r8_idx        (r8_idx),
    .r8_conn       (r8_conn),
    .r8_psn        (r8_psn),
    .r8_lenm1      (r8_lenm1),
    .r8_tag        (r8_tag),
    .r8_quiet      (r8_quiet),
    .r8_match_q    (r8_match_q),
    .r8_rmask      (r8_rmask),
    .r8_last       (r8_last),
    .r8_own_end    (r8_own_end),
    .r8_offset     (r8_offset),
    .r8_bm         (r8_bm),
    .r8_slot_state (r8_slot_state),
    .r8_slot_first (r8_slot_first),
    .r8_slot_lenm1 (r8_slot_lenm1),
    .r8_slot_tag   (r8_slot_tag),
    .r8_slot_last  (r8_slot_last),
    .r8_run_end    (r8_run_end),
    .r8_run_set    (r8_run_set),
    .r8_run_next   (r8_run_next),
    .r8_at_base    (r8_at_base),
    .r8_base       (r8_base),
    .q_bm          (q_bm),
    .q_slot_state  (q_slot_state),
    .q_slot_first  (q_slot_first),
    .q_slot_lenm1  (q_slot_lenm1),
    .q_slot_tag    (q_slot_tag),
    .q_slot_last   (q_slot_last),
    .q_run_end     (q_run_end),
    .q_run_set     (q_run_set),
    .q_run_next    (q_run_next),
    .q_at_base     (q_at_base),
    .q_base        (q_base),
    .r9_valid      (r9_valid),
    .r9_kind       (r9_kind),
    .r9_idx        (r9_idx),
    .r9_conn       (r9_conn),
    .r9_psn        (r9_psn),
    .r9_lenm1      (r9_lenm1),
    .r9_tag        (r9_tag),
    .r9_quiet      (r9_quiet),
    .r9_same       (r9_same),
    .r9_same_state (r9_same_state),
    .r9_same_fields (r9_same_fields),
    .r9_same_wide  (r9_same_wide),
    .r9_rmask      (r9_rmask),
    .r9_last       (r9_last),
    .r9_own_end    (r9_own_end),
    .r9_bm         (r9_bm),
    .r9_slot_state (r9_slot_state),
    .r9_slot_first (r9_slot_first),
    .r9_slot_lenm1 (r9_slot_lenm1),
    .r9_slot_tag   (r9_slot_tag),
    .r9_slot_last  (r9_slot_last),
    .r9_run_end    (r9_run_end),
    .r9_run_set    (r9_run_set),
    .r9_run_next   (r9_run_next),
    .r9_at_base    (r9_at_base),
    .r9_base       (r9_base),
    .r9_full       (r9_full),
    .r9_sub1       (r9_sub1),
    .r9_hit        (r9_hit),
    .r9_own_full   (r9_own_full),
    .r9_own_sub1   (r9_own_sub1),
    .r9_prev_hit   (r9_prev_hit),
    .r9_prev_full  (r9_prev_full),
    .r9_off_top    (r9_off_top),
    .r9_off_mid    (r9_off_mid),
    .r9_off_low    (r9_off_low),
    .r9_end_low    (r9_end_low),
    .r9_amount     (r9_amount),
    .r9_carry      (r9_carry),
    .r9_link_own   (r9_link_own),
    .r9_link_pre   (r9_link_pre),
    .r9_own_at_base (r9_own_at_base),
    .r9_own_gap    (r9_own_gap),
    .r9_own_carry  (r9_own_carry)
  );

  // stage 10: decision
  sou_slice_decide #(
    .SLOTS (SLOTS)
  ) u_decide (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .r9_valid         (r9_valid),
    .r9_kind          (r9_kind),
    .r9_idx           (r9_idx),
    .r9_conn          (r9_conn),
    .r9_psn           (r9_psn),
    .r9_lenm1         (r9_lenm1),
    .r9_tag           (r9_tag),
    .r9_quiet         (r9_quiet),
    .r9_same          (r9_same),
    .r9_same_state    (r9_same_state),
    .r9_same_fields   (r9_same_fields),
    .r9_same_wide     (r9_same_wide),
    .r9_last          (r9_last),
    .r9_own_end       (r9_own_end),
    .r9_bm            (r9_bm),
    .r9_slot_state    (r9_slot_state),
    .r9_slot_first    (r9_slot_first),
    .r9_slot_lenm1    (r9_slot_lenm1),
    .r9_slot_tag      (r9_slot_tag),
    .r9_slot_last     (r9_slot_last),
    .r9_run_end       (r9_run_end),
    .r9_run_set       (r9_run_set),
    .r9_run_next      (r9_run_next),
    .r9_at_base       (r9_at_base),
    .r9_base          (r9_base),
    .r9_full          (r9_full),
    .r9_sub1          (r9_sub1),
    .r9_hit           (r9_hit),
    .r9_own_full      (r9_own_full),
    .r9_own_sub1      (r9_own_sub1),
    .r9_prev_hit      (r9_prev_hit),
    .r9_prev_full     (r9_prev_full),
    .r9_off_top       (r9_off_top),
    .r9_off_mid       (r9_off_mid),
    .r9_off_low       (r9_off_low),
    .r9_end_low       (r9_end_low),
    .r9_amount        (r9_amount),
    .r9_carry         (r9_carry),
    .r9_link_own      (r9_link_own),
    .r9_link_pre      (r9_link_pre),
    .r9_own_at_base   (r9_own_at_base),
    .r9_own_gap       (r9_own_gap),
    .r9_own_carry     (r9_own_carry),
    .q_valid          (q_valid),
    .q_kind           (q_kind),
    .q_idx            (q_idx),
    .q_conn           (q_conn),
    .q_bm             (q_bm),
    .q_slot_state     (q_slot_state),
    .q_slot_first     (q_slot_first),
    .q_slot_lenm1     (q_slot_lenm1),
    .q_slot_tag       (q_slot_tag),
    .q_slot_last      (q_slot_last),
    .q_slot_mask      (q_slot_mask),
    .q_run_end        (q_run_end),
    .q_run_set        (q_run_set),
    .q_run_next       (q_run_next),
    .q_at_base        (q_at_base),
    .q_base           (q_base),
    .q_advance        (q_advance),
    .q_wrote          (q_wrote),
    .q_alloc          (q_alloc),
    .q_changed        (q_changed),
    .q_base_changed   (q_base_changed),
    .q_accept         (q_accept),
    .q_completion     (q_completion),
    .q_completion_tag (q_completion_tag),
    .q_complete       (q_complete),
    .q_stale          (q_stale),
    .q_outside        (q_outside),
    .q_sig_reject     (q_sig_reject),
    .q_slot_full      (q_slot_full)
  );

  // stage 11: output registers
  logic q_record;

  assign q_record = q_valid & (q_kind != CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cpl_valid <= 1'b0;
      upd_valid <= 1'b0;
      retire <= 1'b0;
      ev_stale <= 1'b0;
      ev_outside <= 1'b0;
      ev_sig_reject <= 1'b0;
      ev_slot_full <= 1'b0;
      ev_complete <= 1'b0;
    end else begin
      cpl_valid <= q_record & q_completion;
      upd_valid <= q_record & q_base_changed;
      retire <= q_record & ~q_completion;
      ev_stale <= q_record & q_stale;
      ev_outside <= q_record & q_outside;
      ev_sig_reject <= q_record & q_sig_reject;
      ev_slot_full <= q_record & q_slot_full;
      ev_complete <= q_record & q_complete;
    end
  end

  always_ff @(posedge clk) begin
    cpl_conn <= q_conn;
    cpl_tag <= q_completion_tag;
    upd_idx <= q_idx;
    upd_base <= q_base;
  end

  // stages 11 and 12: progress
  sou_slice_progress #(
    .SLOTS (SLOTS)
  ) u_progress (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .q_valid      (q_record),
    .q_accept     (q_accept),
    .q_conn       (q_conn),
    .q_bm         (q_bm),
    .q_slot_state (q_slot_state),
    .q_slot_first (q_slot_first),
    .q_slot_mask  (q_slot_mask),
    .q_base       (q_base),
    .prg_valid    (prg_valid),
    .prg_slot     (prg_slot),
    .prg_missing  (prg_missing),
    .prg_conn     (prg_conn)
  );

endmodule
