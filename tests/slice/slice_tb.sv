`timescale 1ns/1ps

module slice_tb;

  parameter int SLOTS = 4;

  localparam int PSN_MASK = 24'hFF_FFFF;
  localparam int HALF = 1 << 23;
  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] QUIET = 2'b01;
  localparam logic [1:0] PENDING = 2'b10;
  localparam logic [1:0] DONE = 2'b11;
  localparam int OUT_DELAY = 9;
  localparam int PRG_DELAY = 10;
  localparam int RING = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // design under test
  logic        rec_valid;
  logic [1:0]  rec_kind;
  logic [6:0]  rec_idx;
  logic [15:0] rec_conn;
  logic [23:0] rec_psn;
  logic [7:0]  rec_lenm1;
  logic [13:0] rec_tag;
  logic        rec_quiet;
  logic [23:0] rec_base;
  logic        ready;
  logic        cpl_valid;
  logic [15:0] cpl_conn;
  logic [13:0] cpl_tag;
  logic        prg_valid;
  logic [2:0]  prg_slot;
  logic [8:0]  prg_missing;
  logic [15:0] prg_conn;
  logic        upd_valid;
  logic [6:0]  upd_idx;
  logic [23:0] upd_base;
  logic        retire;
  logic        ev_stale;
  logic        ev_outside;
  logic        ev_sig_reject;
  logic        ev_slot_full;
  logic        ev_complete;
  logic [7:0]  scan_out;

  sou_slice #(
    .SLOTS (SLOTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_idx       (rec_idx),
    .rec_conn      (rec_conn),
    .rec_psn       (rec_psn),
    .rec_lenm1     (rec_lenm1),
    .rec_tag       (rec_tag),
    .rec_quiet     (rec_quiet),
    .rec_base      (rec_base),
    .ready         (ready),
    .cpl_valid     (cpl_valid),
    .cpl_conn      (cpl_conn),
    .cpl_tag       (cpl_tag),
    .prg_valid     (prg_valid),
    .prg_slot      (prg_slot),
    .prg_missing   (prg_missing),
    .prg_conn      (prg_conn),
    .upd_valid     (upd_valid),
    .upd_idx       (upd_idx),
    .upd_base      (upd_base),
    .retire        (retire),
    .ev_stale      (ev_stale),
    .ev_outside    (ev_outside),
    .ev_sig_reject (ev_sig_reject),
    .ev_slot_full  (ev_slot_full),
    .ev_complete   (ev_complete)
  );

  // reference model of the window rules, one entry per local index
  int unsigned m_base [128];
  logic [255:0] m_bm [128];
  logic [1:0]  m_state [128][SLOTS];
  logic [7:0]  m_first [128][SLOTS];
  logic [7:0]  m_lenm1 [128][SLOTS];
  logic [13:0] m_tag [128][SLOTS];

  typedef struct packed {
    logic        accepted;
    logic        cpl;
    logic [13:0] cpl_tag;
    logic        upd;
    logic [23:0] upd_base;
    logic        retire;
    logic        stale;
    logic        outside;
    logic        sig_reject;
    logic        slot_full;
    logic        complete;
    logic        prg;
    logic [2:0]  prg_slot;
    logic [8:0]  prg_missing;
  } outcome_t;

  function automatic bit in_range(int unsigned pos, int unsigned first, int unsigned lenm1);
    return ((pos - first) & 255) <= lenm1;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 128; i++) begin
      m_base[i] = 0;
      m_bm[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        m_state[i][j] = FREE;
        m_first[i][j] = 0;
        m_lenm1[i][j] = 0;
        m_tag[i][j] = 0;
      end
    end
  endfunction

  function automatic bit model_full(int idx, int j);
    for (int unsigned i = 0; i <= m_lenm1[idx][j]; i++) begin
      if (!m_bm[idx][(m_first[idx][j] + i) & 255])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void model_complete(int idx, int j, inout outcome_t o);
    for (int unsigned i = 0; i <= m_lenm1[idx][j]; i++) begin
      m_bm[idx][(m_first[idx][j] + i) & 255] = 1'b0;
    end
    if (m_state[idx][j] == PENDING) begin
      o.cpl = 1'b1;
      o.cpl_tag = m_tag[idx][j];
    end
    m_state[idx][j] = DONE;
    o.complete = 1'b1;
  endfunction

  function automatic outcome_t model_apply(int kind, int idx, int unsigned psn, int unsigned lenm1,
                                           int unsigned tag, bit quiet, int unsigned new_base);
    outcome_t o;
    int unsigned off;
    int unsigned pos;
    int covering;
    int pick;
    bit moved;
    int unsigned old_base;
    o = '0;

    if (kind == 2) begin
      m_base[idx] = new_base;
      m_bm[idx] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        m_state[idx][j] = FREE;
        m_first[idx][j] = 0;
        m_lenm1[idx][j] = 0;
        m_tag[idx][j] = 0;
      end
      return o;
    end

    old_base = m_base[idx];
    off = (psn - m_base[idx]) & PSN_MASK;
    pos = psn & 255;

    if (kind == 0) begin
      if (off >= HALF) begin
        o.stale = 1'b1;
      end else if (off >= 256) begin
        o.outside = 1'b1;
      end else begin
        o.accepted = 1'b1;
        covering = -1;
        for (int j = 0; j < SLOTS; j++) begin
          if (m_state[idx][j] != FREE && in_range(pos, m_first[idx][j], m_lenm1[idx][j]))
            covering = j;
        end
        if (!(covering >= 0 && m_state[idx][covering] == DONE)) begin
          m_bm[idx][pos] = 1'b1;
          if (covering >= 0 && model_full(idx, covering))
            model_complete(idx, covering, o);
        end
      end
    end else begin
      if (off >= HALF) begin
        o.stale = 1'b1;
      end else if (off + lenm1 >= 256) begin
        o.sig_reject = 1'b1;
      end else begin
        for (int j = 0; j < SLOTS; j++) begin
          if (m_state[idx][j] != FREE) begin
            for (int unsigned i = 0; i <= lenm1; i++) begin
              if (in_range((psn + i) & 255, m_first[idx][j], m_lenm1[idx][j]))
                o.sig_reject = 1'b1;
            end
          end
        end
        if (!o.sig_reject) begin
          pick = -1;
          for (int j = SLOTS - 1; j >= 0; j--) begin
            if (m_state[idx][j] == FREE)
              pick = j;
          end
          if (pick < 0) begin
            o.slot_full = 1'b1;
          end else begin
            o.accepted = 1'b1;
            m_state[idx][pick] = quiet ? QUIET : PENDING;
            m_first[idx][pick] = psn & 255;
            m_lenm1[idx][pick] = lenm1;
            m_tag[idx][pick] = tag;
            if (model_full(idx, pick))
              model_complete(idx, pick, o);
          end
        end
      end
    end

    // base advance over done slots
    moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (m_state[idx][j] == DONE && m_first[idx][j] == (m_base[idx] & 255)) begin
          m_base[idx] = (m_base[idx] + m_lenm1[idx][j] + 1) & PSN_MASK;
          m_state[idx][j] = FREE;
          moved = 1'b1;
        end
      end
    end
    if (m_base[idx] != old_base) begin
      o.upd = 1'b1;
      o.upd_base = m_base[idx];
    end
    o.retire = ~o.cpl;

    // progress word of the oldest pending range
    if (o.accepted) begin
      int best;
      int unsigned best_distance;
      int unsigned present;
      best = -1;
      best_distance = 0;
      for (int j = 0; j < SLOTS; j++) begin
        if (m_state[idx][j] == PENDING || m_state[idx][j] == QUIET) begin
          if (best < 0 || ((m_first[idx][j] - m_base[idx]) & 255) < best_distance) begin
            best = j;
            best_distance = (m_first[idx][j] - m_base[idx]) & 255;
          end
        end
      end
      if (best >= 0) begin
        present = 0;
        for (int unsigned i = 0; i <= m_lenm1[idx][best]; i++) begin
          present += m_bm[idx][(m_first[idx][best] + i) & 255];
        end
        o.prg = 1'b1;
        o.prg_slot = best[2:0];
        o.prg_missing = m_lenm1[idx][best] + 1 - present;
      end
    end
    return o;
  endfunction

  // admission stand-in: base table written from the slice's updates with the
  // admission's latency, records held for its three stages after the read
  int unsigned a_base [128];
  logic        upd_in_valid;
  logic [6:0]  upd_in_idx;
  logic [23:0] upd_in_base;
  logic        upd_wr_valid;
  logic [6:0]  upd_wr_idx;
  logic [23:0] upd_wr_base;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [6:0]  idx;
    logic [15:0] conn;
    logic [23:0] psn;
    logic [7:0]  lenm1;
    logic [13:0] tag;
    logic        quiet;
    logic [23:0] base;
  } record_t;

  record_t next_rec;
  record_t stage2;
  record_t stage3;
  record_t stage4;

  assign rec_valid = stage4.valid;
  assign rec_kind = stage4.kind;
  assign rec_idx = stage4.idx;
  assign rec_conn = stage4.conn;
  assign rec_psn = stage4.psn;
  assign rec_lenm1 = stage4.lenm1;
  assign rec_tag = stage4.tag;
  assign rec_quiet = stage4.quiet;
  assign rec_base = stage4.base;

  int unsigned g_next [128];
  int          g_pool [4];
  record_t     g_recent [16];
  int          g_recent_head;

  // expected outputs by cycle
  int          cycle;
  bit          exp_valid [RING];
  outcome_t    exp_out [RING];
  logic [15:0] exp_conn [RING];
  bit          exp_prg_valid [RING];
  outcome_t    exp_prg [RING];
  logic [15:0] exp_prg_conn [RING];

  int errors;
  int sent;
  int n_cpl;
  int n_quiet_done;
  int n_upd;
  int n_stale;
  int n_outside;
  int n_sig_reject;
  int n_slot_full;
  int n_prg;
  outcome_t last_outcome;

  function automatic logic [15:0] conn_of(int idx);
    return 16'h5A00 ^ {idx[6:0], 9'd0} ^ 16'(idx * 3);
  endfunction

  always @(posedge clk) begin
    record_t issued;
    outcome_t o;
    cycle = cycle + 1;
    issued = next_rec;
    if (issued.valid) begin
      issued.base = a_base[issued.idx];
      if (issued.kind == 2'd2)
        issued.base = issued.psn;
      o = model_apply(issued.kind, issued.idx, issued.psn, issued.lenm1, issued.tag, issued.quiet,
                      issued.psn);
      last_outcome = o;
      sent = sent + 1;
      if (issued.kind != 2'd2) begin
        exp_valid[(cycle + OUT_DELAY) % RING] = 1'b1;
        exp_out[(cycle + OUT_DELAY) % RING] = o;
        exp_conn[(cycle + OUT_DELAY) % RING] = issued.conn;
        exp_prg_valid[(cycle + PRG_DELAY) % RING] = o.prg;
        exp_prg[(cycle + PRG_DELAY) % RING] = o;
        exp_prg_conn[(cycle + PRG_DELAY) % RING] = issued.conn;
        n_cpl += o.cpl;
        n_quiet_done += o.complete & ~o.cpl;
        n_upd += o.upd;
        n_stale += o.stale;
        n_outside += o.outside;
        n_sig_reject += o.sig_reject;
        n_slot_full += o.slot_full;
        n_prg += o.prg;
      end
      if (issued.kind == 2'd2)
        a_base[issued.idx] <= issued.psn;
      else begin
        g_recent[g_recent_head] = issued;
        g_recent_head = (g_recent_head + 1) % 16;
      end
    end
    stage2 <= issued;
    stage3 <= stage2;
    stage4 <= stage3;
    next_rec.valid = 1'b0;

    upd_in_valid <= upd_valid;
    upd_in_idx <= upd_idx;
    upd_in_base <= upd_base;
    upd_wr_valid <= upd_in_valid;
    upd_wr_idx <= upd_in_idx;
    upd_wr_base <= upd_in_base;
    if (upd_wr_valid)
      a_base[upd_wr_idx] <= upd_wr_base;
  end

  // output check, in the middle of each cycle
  always @(negedge clk) begin
    int slot;
    outcome_t e;
    slot = cycle % RING;
    if (rst_n) begin
      if (exp_valid[slot]) begin
        e = exp_out[slot];
        if (cpl_valid !== e.cpl || (e.cpl && (cpl_tag !== e.cpl_tag || cpl_conn !== exp_conn[slot]))) begin
          $display("cycle %0d: completion %b %h/%h, expected %b %h/%h", cycle, cpl_valid, cpl_conn, cpl_tag,
                   e.cpl, exp_conn[slot], e.cpl_tag);
          errors++;
        end
        if (upd_valid !== e.upd || (e.upd && upd_base !== e.upd_base)) begin
          $display("cycle %0d: base update %b %h, expected %b %h", cycle, upd_valid, upd_base, e.upd, e.upd_base);
          errors++;
        end
        if ({retire, ev_stale, ev_outside, ev_sig_reject, ev_slot_full, ev_complete} !==
            {e.retire, e.stale, e.outside, e.sig_reject, e.slot_full, e.complete}) begin
          $display("cycle %0d: events %b%b%b%b%b%b, expected %b%b%b%b%b%b", cycle, retire, ev_stale, ev_outside,
                   ev_sig_reject, ev_slot_full, ev_complete, e.retire, e.stale, e.outside, e.sig_reject,
                   e.slot_full, e.complete);
          errors++;
        end
      end else if ({cpl_valid, upd_valid, retire, ev_stale, ev_outside, ev_sig_reject, ev_slot_full,
                    ev_complete} !== 8'd0) begin
        $display("cycle %0d: output without a record", cycle);
        errors++;
      end
      if (prg_valid !== exp_prg_valid[slot] ||
          (prg_valid && {prg_slot, prg_missing, prg_conn} !==
                        {exp_prg[slot].prg_slot, exp_prg[slot].prg_missing, exp_prg_conn[slot]})) begin
        $display("cycle %0d: progress %b %0d/%0d/%h, expected %b %0d/%0d/%h", cycle, prg_valid, prg_slot,
                 prg_missing, prg_conn, exp_prg_valid[slot], exp_prg[slot].prg_slot, exp_prg[slot].prg_missing,
                 exp_prg_conn[slot]);
        errors++;
      end
    end
    exp_valid[slot] = 1'b0;
    exp_prg_valid[slot] = 1'b0;
    if (errors > 20) begin
      $display("BENCH FAIL: too many mismatches");
      $finish;
    end
  end

  // stimulus
  task automatic issue(int kind, int idx, int unsigned psn, int unsigned lenm1, int unsigned tag, bit quiet);
    @(negedge clk);
    while (!(rst_n && ready))
      @(negedge clk);
    next_rec.valid = 1'b1;
    next_rec.kind = kind[1:0];
    next_rec.idx = idx[6:0];
    next_rec.conn = conn_of(idx);
    next_rec.psn = psn[23:0];
    next_rec.lenm1 = lenm1[7:0];
    next_rec.tag = tag[13:0];
    next_rec.quiet = quiet;
    next_rec.base = '0;
  endtask

  task automatic packet(int idx, int unsigned psn);
    issue(0, idx, psn & PSN_MASK, 0, 0, 1'b0);
  endtask

  task automatic signal(int idx, int unsigned first, int unsigned length, int unsigned tag, bit quiet = 1'b0);
    issue(1, idx, first & PSN_MASK, length - 1, tag, quiet);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // an install drains the pipeline on both sides of the clear
  task automatic clear(int idx, int unsigned base);
    idle(24);
    issue(2, idx, base & PSN_MASK, 0, 0, 1'b0);
    idle(24);
  endtask

  task automatic filler(int count, int idx);
    for (int i = 0; i < count; i++) begin
      packet(idx, m_base[idx] + 300);
    end
  endtask

  task automatic reset_dut(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    next_rec.valid = 1'b0;
    idle(cycles);
    model_reset();
    for (int i = 0; i < 128; i++) begin
      a_base[i] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      exp_valid[i] = 1'b0;
      exp_prg_valid[i] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    if (ready !== 1'b0) begin
      $display("ready high during the clear after reset");
      errors++;
    end
    wait (ready === 1'b1);
    idle(1);
  endtask

  // review cases
  task automatic case_signal_then_packet();
    int idx;
    for (int gap = 0; gap <= 5; gap++) begin
      idx = 10 + gap;
      clear(idx, 24'h00_0000 + gap * 1000);
      signal(idx, m_base[idx] + 100, 1, 100 + gap);
      filler(gap, idx);
      packet(idx, m_base[idx] + 100);
      idle(12);
      if (!last_outcome.cpl) begin
        $display("signal followed by its packet %0d records later was not released", gap);
        errors++;
      end
    end
    // last packet one to five records behind its signal, with others between
    for (int gap = 1; gap <= 5; gap++) begin
      idx = 20;
      clear(idx, 24'h00_1000 * gap);
      packet(idx, m_base[idx] + 0);
      packet(idx, m_base[idx] + 1);
      signal(idx, m_base[idx], 3, 200 + gap);
      for (int i = 1; i < gap; i++) begin
        packet(idx + 1 + i, 5);
      end
      packet(idx, m_base[idx] + 2);
      idle(12);
    end
    // two signals back to back with one free slot
    idx = 30;
    clear(idx, 24'h12_3400);
    for (int j = 0; j < SLOTS - 1; j++) begin
      signal(idx, m_base[idx] + 4 * j, 4, 300 + j);
    end
    signal(idx, m_base[idx] + 4 * (SLOTS - 1), 4, 310);
    signal(idx, m_base[idx] + 4 * SLOTS, 4, 311);
    idle(12);
  endtask

  task automatic case_duplicate_after_completion();
    int idx;
    int unsigned start;
    for (int gap = 1; gap <= 10; gap++) begin
      idx = 40 + gap;
      clear(idx, 24'hFF_FF00 + gap);
      start = m_base[idx];
      signal(idx, start, 4, 400 + gap);
      packet(idx, start + 0);
      packet(idx, start + 1);
      packet(idx, start + 2);
      packet(idx, start + 3);
      for (int i = 1; i < gap; i++) begin
        if (i % 2 == 0)
          packet(idx, start + 200);
        else
          packet(60, 7);
      end
      packet(idx, start + 3);
      signal(idx, start + 256, 4, 450 + gap);
      packet(idx, start + 256);
      packet(idx, start + 257);
      packet(idx, start + 258);
      idle(12);
      if (last_outcome.cpl) begin
        $display("range reused after a duplicate %0d records behind was released early", gap);
        errors++;
      end
      packet(idx, start + 259);
      idle(12);
      if (!last_outcome.cpl) begin
        $display("reused range after a duplicate %0d records behind was not released", gap);
        errors++;
      end
    end
  endtask

  task automatic case_repeated_signal();
    int idx;
    int unsigned start;
    for (int gap = 1; gap <= 10; gap++) begin
      idx = 70 + gap;
      clear(idx, 24'h7F_FFFE);
      start = m_base[idx];
      signal(idx, start, 4, 500 + gap);
      packet(idx, start + 0);
      packet(idx, start + 1);
      packet(idx, start + 2);
      packet(idx, start + 3);
      for (int i = 1; i < gap; i++) begin
        packet(idx, start + 10 + i);
      end
      signal(idx, start, 4, 500 + gap);
      signal(idx, start + 4, 4, 550 + gap);
      packet(idx, start + 4);
      packet(idx, start + 5);
      packet(idx, start + 6);
      packet(idx, start + 7);
      idle(12);
    end
  endtask

  task automatic case_reused_slot();
    int idx;
    int unsigned start;
    // a slot freed by one record and taken by the next, partly delivered
    idx = 90;
    clear(idx, 24'h00_0100);
    start = m_base[idx];
    packet(idx, start + 3);
    packet(idx, start + 4);
    signal(idx, start, 2, 601);
    packet(idx, start + 0);
    packet(idx, start + 1);
    signal(idx, start + 2, 4, 602);
    packet(idx, start + 2);
    packet(idx, start + 5);
    idle(12);
    // a stale duplicate behind the advance is dropped and never counted
    idx = 91;
    clear(idx, 24'h00_0200);
    start = m_base[idx];
    signal(idx, start, 2, 611);
    packet(idx, start + 0);
    packet(idx, start + 1);
    packet(idx, start + 1);
    packet(idx, start + 0);
    signal(idx, start + 256, 2, 612);
    signal(idx, start + 2, 254, 613);
    packet(idx, start + 256);
    idle(12);
    // one decision never fills two slots
    idx = 92;
    clear(idx, 24'h00_0300);
    start = m_base[idx];
    for (int j = 0; j < SLOTS; j++) begin
      signal(idx, start + 8 * j, 8, 620 + j);
    end
    signal(idx, start + 8 * SLOTS, 8, 630);
    for (int i = 0; i < 8 * SLOTS; i++) begin
      packet(idx, start + i);
    end
    signal(idx, start + 8 * SLOTS, 8, 631);
    signal(idx, start + 8 * SLOTS, 8, 632);
    idle(12);
  endtask

  task automatic case_runs();
    int idx;
    int unsigned start;
    // ranges completed out of order, released together when the first one ends
    idx = 95;
    clear(idx, 24'h00_0F00);
    start = m_base[idx];
    for (int j = 0; j < SLOTS; j++) begin
      signal(idx, start + 3 * j, 3, 700 + j, j == 1);
    end
    for (int j = SLOTS - 1; j >= 0; j--) begin
      for (int i = 0; i < 3; i++) begin
        packet(idx, start + 3 * j + i);
      end
    end
    idle(12);
    // a whole window in one range, then a wrap of the PSN space
    idx = 96;
    clear(idx, 24'hFF_FF80);
    start = m_base[idx];
    for (int i = 0; i < 255; i++) begin
      packet(idx, start + i);
    end
    signal(idx, start, 256, 720);
    packet(idx, start + 255);
    packet(idx, start + 255);
    packet(idx, start + 256);
    signal(idx, start + 256, 1, 721);
    idle(12);
    // offsets near half the PSN space
    idx = 97;
    clear(idx, 24'h00_0000);
    start = m_base[idx];
    signal(idx, start, 2, 730);
    packet(idx, start + 0);
    packet(idx, start + HALF + 1);
    packet(idx, start + 1);
    packet(idx, start + HALF + 1);
    packet(idx, start + HALF + 2);
    packet(idx, start + HALF - 1);
    signal(idx, start + HALF + 1, 1, 731);
    packet(idx, start + 1);
    idle(12);
  endtask

  task automatic case_retired_positions();
    int idx;
    int unsigned start;
    int unsigned retired;
    bit at_allocation;
    bit quiet;
    bit behind_gap;
    // positions of a retired range taken again, right behind the advance or a
    // few records later. The range completes by its last packet or at
    // allocation, quiet or not, alone or with a done range waiting past it.
    for (int variant = 0; variant < 8; variant++) begin
      at_allocation = variant % 2 != 0;
      quiet = variant % 4 >= 2;
      behind_gap = variant >= 4;
      for (int gap = 0; gap <= 2; gap++) begin
        idx = 100 + 3 * variant + gap;
        clear(idx, 24'hFF_FFF0 + 5 * variant + gap);
        start = m_base[idx];
        retired = 8;
        if (behind_gap) begin
          signal(idx, start + 8, 4, 800 + variant);
          for (int i = 8; i < 12; i++) begin
            packet(idx, start + i);
          end
          retired = 12;
        end
        if (at_allocation) begin
          for (int i = 0; i < 8; i++) begin
            packet(idx, start + i);
          end
          signal(idx, start, 8, 810 + variant, quiet);
        end else begin
          signal(idx, start, 8, 810 + variant, quiet);
          for (int i = 0; i < 8; i++) begin
            packet(idx, start + i);
          end
        end
        for (int i = 0; i < gap; i++) begin
          packet(60, 7);
        end
        signal(idx, start + 256, 8, 820 + variant);
        for (int i = 0; i < 7; i++) begin
          packet(idx, start + 256 + i);
        end
        idle(12);
        if (m_base[idx] != ((start + retired) & PSN_MASK) || last_outcome.cpl) begin
          $display("retired positions, variant %0d gap %0d: unexpected reference state", variant, gap);
          errors++;
        end
        packet(idx, start + 256 + 7);
        idle(12);
        if (!last_outcome.cpl) begin
          $display("retired positions, variant %0d gap %0d: range taken again was not released", variant, gap);
          errors++;
        end
      end
    end
  endtask

  // random traffic from a few senders that covering the PSN space with ranges

  function automatic int unsigned span(int idx);
    return (g_next[idx] - m_base[idx]) & PSN_MASK;
  endfunction

  task automatic random_record(int idx);
    int choice;
    int unsigned length;
    int unsigned window;
    int unsigned psn;
    record_t r;
    if (span(idx) > 256)
      g_next[idx] = m_base[idx];
    choice = $urandom_range(0, 99);
    window = span(idx);
    // with every slot taken, a new range mostly waits for a packet
    if (choice < 22 && m_state[idx][SLOTS - 1] != FREE && $urandom_range(0, 3) != 0)
      choice = 50;
    if (choice < 22) begin
      if ($urandom_range(0, 9) == 0)
        length = $urandom_range(1, 96);
      else
        length = $urandom_range(1, 8);
      if (window + length > 256)
        length = 256 - window;
      for (int j = 0; j < SLOTS; j++) begin
        if (m_state[idx][j] != FREE) begin
          int unsigned slot_start;
          int unsigned slot_end;
          slot_start = (m_first[idx][j] - m_base[idx]) & 255;
          slot_end = slot_start + m_lenm1[idx][j] + 1;
          if (slot_start <= window && window < slot_end) begin
            g_next[idx] = (m_base[idx] + slot_end) & PSN_MASK;
            length = 0;
          end else if (slot_start > window && slot_start - window < length) begin
            length = slot_start - window;
          end
        end
      end
      if (length == 0) begin
        packet(idx, m_base[idx] + $urandom_range(0, 255));
      end else begin
        signal(idx, g_next[idx], length, $urandom_range(0, 16383), $urandom_range(0, 5) == 0);
        @(posedge clk);
        #0.1;
        if (last_outcome.accepted)
          g_next[idx] = (g_next[idx] + length) & PSN_MASK;
      end
    end else if (choice < 72) begin
      psn = m_base[idx] + $urandom_range(0, window + 6);
      // mostly a missing position of a pending range, the oldest one first
      for (int j = 0; j < SLOTS; j++) begin
        if ((m_state[idx][j] == PENDING || m_state[idx][j] == QUIET) && $urandom_range(0, 3) != 0) begin
          int unsigned skip;
          skip = $urandom_range(0, 2);
          for (int unsigned i = 0; i <= m_lenm1[idx][j]; i++) begin
            if (!m_bm[idx][(m_first[idx][j] + i) & 255]) begin
              psn = (m_base[idx] + ((m_first[idx][j] + i - m_base[idx]) & 255));
              if (skip == 0)
                break;
              skip--;
            end
          end
          if (m_first[idx][j] == (m_base[idx] & 255))
            break;
        end
      end
      packet(idx, psn);
    end else if (choice < 82) begin
      r = g_recent[$urandom_range(0, 15)];
      if (r.valid && r.kind != 2'd2)
        issue(r.kind, r.idx, r.psn, r.lenm1, r.tag, r.quiet);
      else
        packet(idx, m_base[idx]);
    end else if (choice < 85) begin
      packet(idx, m_base[idx] - $urandom_range(1, 300));
    end else if (choice < 88) begin
      packet(idx, m_base[idx] + 256 + $urandom_range(0, 600));
    end else if (choice < 92) begin
      // mostly overlapping or crossing the window end, sometimes a range with a gap before it
      psn = m_base[idx] + $urandom_range(0, 280);
      length = $urandom_range(1, 40);
      if ($urandom_range(0, 3) == 0)
        psn = m_base[idx] + 256 - $urandom_range(1, 20);
      for (int j = 0; j < SLOTS; j++) begin
        if (m_state[idx][j] != FREE && $urandom_range(0, 1) == 1)
          psn = m_base[idx] + ((m_first[idx][j] - m_base[idx]) & 255) + $urandom_range(0, m_lenm1[idx][j]);
      end
      signal(idx, psn, length, $urandom_range(0, 16383), $urandom_range(0, 1) == 1);
    end else if (choice < 94) begin
      if ($urandom_range(0, 1) == 1)
        packet(idx, m_base[idx] + HALF - 150 + $urandom_range(0, 300));
      else
        signal(idx, m_base[idx] + HALF - 150 + $urandom_range(0, 300), $urandom_range(1, 8), 77);
    end else begin
      idle(1);
    end
  endtask

  task automatic random_phase(int records, int pool_size, int same_percent);
    int idx;
    for (int i = 0; i < 4; i++) begin
      g_pool[i] = $urandom_range(0, 127);
    end
    // a stale range left by the last phase can stop a window for good
    for (int i = 0; i < pool_size; i++) begin
      clear(g_pool[i], $urandom_range(0, PSN_MASK));
    end
    for (int i = 0; i < 128; i++) begin
      g_next[i] = m_base[i];
    end
    idx = g_pool[0];
    for (int n = 0; n < records; n++) begin
      if ($urandom_range(0, 99) >= same_percent) begin
        if (pool_size == 0)
          idx = $urandom_range(0, 127);
        else
          idx = g_pool[$urandom_range(0, pool_size - 1)];
      end
      random_record(idx);
    end
    idle(14);
  endtask

  int seed;
  string test;

  initial begin
    next_rec = '0;
    stage2 = '0;
    stage3 = '0;
    stage4 = '0;
    cycle = 0;
    errors = 0;
    sent = 0;
    g_recent_head = 0;
    for (int i = 0; i < 16; i++) begin
      g_recent[i] = '0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    void'($urandom(seed));
    reset_dut(5);

    if (test == "all" || test == "directed") begin
      case_signal_then_packet();
      case_duplicate_after_completion();
      case_repeated_signal();
      case_reused_slot();
      case_runs();
      case_retired_positions();
      $display("directed cases done, %0d mismatches", errors);
    end

    if (test == "all" || test == "random") begin
      random_phase(6000, 1, 100);
      random_phase(6000, 2, 60);
      random_phase(6000, 4, 40);
      random_phase(3000, 0, 10);
      // clears and a reset in the middle of traffic
      clear(g_pool[0], 24'hABCDE0);
      random_phase(3000, 3, 50);
      fork
        random_phase(400, 2, 50);
        begin
          idle(150);
          reset_dut(3);
        end
      join_any
      disable fork;
      reset_dut(4);
      random_phase(4000, 3, 50);
      $display("random phases done, %0d mismatches", errors);
    end

    idle(20);
    $display("records %0d, completions %0d, quiet %0d, base updates %0d, progress %0d", sent, n_cpl,
             n_quiet_done, n_upd, n_prg);
    $display("stale %0d, outside %0d, signal rejects %0d, slot full %0d", n_stale, n_outside, n_sig_reject,
             n_slot_full);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
