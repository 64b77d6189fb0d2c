module sou_tb;

  import sou_reference_pkg::*;

  localparam int MAX_CONNS = 64;
  localparam int CREDITS = 24;
  localparam int LATENCY_BOUND = 15;
  localparam int COMPLETION_LATENCY = 13;
  localparam int PROGRESS_LATENCY = 14;
  localparam int ACCESS_LIMIT = 600;
  localparam bit [31:0] ID_VALUE = 32'h534F_0001;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0001;
  localparam bit [15:0] ADDR_INSTALL_CONN = 16'h0002;
  localparam bit [15:0] ADDR_INSTALL_BASE = 16'h0003;
  localparam bit [15:0] ADDR_INSTALL = 16'h0004;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0010;
  localparam bit [15:0] ADDR_MAP = 16'h1000;
  localparam bit [15:0] ADDR_BASE = 16'h2000;

  // ports

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;
  logic        in_valid = 1'b0;
  logic [71:0] in_data = '0;
  logic        in_ready;
  logic        cpl_valid;
  logic [31:0] cpl_data;
  logic        cpl_ready = 1'b1;
  logic        prg_valid;
  logic [27:0] prg_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sou_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready),
    .prg_valid (prg_valid),
    .prg_data  (prg_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clocks

  real period_ns = 1.0;
  real reg_period_ns = 8.0;
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register clock starts off the core clock's edges, so edges never coincide
  initial begin
    #0.371;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // bench state

  int cycle = 0;
  int errors = 0;
  int reported = 0;
  bit [31:0] rng_state = 32'h2545_F491;

  bit [71:0] record_queue [$];
  bit        holding = 1'b0;
  bit [71:0] held_record = '0;
  int        valid_percent = 100;
  bit        flush_input = 1'b0;

  typedef struct {
    bit [31:0] word;
    int        cycle;
    int        number;
  } expect_t;

  expect_t   expected_completions [$];
  expect_t   expected_progress [$];
  bit [71:0] accepted_log [$];
  int        accepted_cycles [$];
  int        accepted_total = 0;
  bit [15:0] last_conn = '0;
  bit        last_advanced = 1'b0;
  int        behind_same = 0;
  int        behind_advance = 0;
  int        behind_reuse = 0;
  bit [23:0] base_before = '0;
  bit [23:0] last_retired_first = '0;
  bit [23:0] last_retired_end = '0;

  int  cpl_ready_percent = 100;
  bit  cpl_ready_always = 1'b1;
  bit  head_seen = 1'b0;
  int  head_cycle = 0;
  int  latency_max = 0;
  int  latency_min = 1 << 30;
  int  completions_seen = 0;
  int  progress_seen = 0;

  bit  measuring = 1'b0;
  int  measure_first_cycle = 0;
  int  measure_last_cycle = 0;
  int  measure_accepted = 0;
  int  measure_stalls = 0;
  int  stall_count = 0;

  int  reset_edges = 0;
  bit  outputs_checked = 1'b0;
  real core_release_ns = 0.0;
  int  core_release_cycle = 0;
  real core_assert_ns = 0.0;

  int  reg_reset_count = 0;
  int  register_reset_edges = 0;
  bit  reg_req_seen = 1'b0;
  bit  reg_ack_seen = 1'b0;
  int  ack_rises = 0;
  bit [31:0] rdata_at_reset = '0;

  real clk_rise_ns = 0.0;
  bit  ingress_open = 1'b0;
  int  ingress_holds = 0;
  bit [23:0] install_base_held = '0;

  typedef enum int {COMMAND_NONE, COMMAND_INSTALL, COMMAND_READ_MAP, COMMAND_READ_BASE} command_t;
  command_t  command_pending = COMMAND_NONE;
  bit [15:0] command_conn = '0;
  bit        command_valid = 1'b0;
  bit [23:0] command_base = '0;
  int        command_way = 0;
  int        command_set = 0;
  bit [31:0] command_snapshot = '0;
  bit        command_taken = 1'b0;

  bit        staged_known = 1'b0;
  bit [16:0] staged_conn = '0;
  bit [23:0] staged_base = '0;

  bit traffic_on = 1'b0;
  int traffic_first = 0;
  int traffic_count = 0;
  bit conn_active [MAX_CONNS];
  int noise_first = 0;
  int noise_count = 0;
  int noise_percent = 0;
  int unmapped_percent = 0;
  int hold_after_ack = 0;

  int hazard_conn [WAYS];
  int filler_conn [WAYS];
  int filler_count = 0;
  int order_percent [5] = '{50, 90, 10, 97, 70};
  bit [23:0] advance_bases [2] = '{24'h0012FE, 24'h0012F9};
  int edge_offsets [8] = '{-2, -1, 0, 1, 254, 255, 256, 257};
  bit [7:0] wrap_firsts [4] = '{8'hF0, 8'h81, 8'h40, 8'hFF};
  int wrap_lengths [4] = '{20, 144, 201, 2};
  bit [7:0] carry_firsts [5] = '{8'hF0, 8'hFF, 8'h00, 8'h80, 8'h10};
  int carry_lengths [5] = '{16, 1, 256, 200, 8};
  int run_lengths [4] = '{1, 4, 17, 48};
  bit [15:0] unknown_addresses [8] = '{16'h0005, 16'h000F, 16'h0017, 16'h0FFF,
                                       16'h1200, 16'h2200, 16'h3000, 16'hFFFF};

  int        conn_count = 0;
  bit [15:0] conn_id [MAX_CONNS];
  int        conn_way [MAX_CONNS];
  bit        entry_taken [WAYS][SETS];

  bit [23:0] gen_base [MAX_CONNS];
  bit [23:0] gen_next [MAX_CONNS];
  int        gen_open [MAX_CONNS];
  bit [23:0] range_first [MAX_CONNS][SLOTS];
  int        range_length [MAX_CONNS][SLOTS];
  bit [13:0] range_tag [MAX_CONNS][SLOTS];
  bit        range_quiet [MAX_CONNS][SLOTS];
  bit        range_signalled [MAX_CONNS][SLOTS];
  bit [255:0] range_unsent [MAX_CONNS][SLOTS];
  int        range_left [MAX_CONNS][SLOTS];
  int        gen_max_length = 24;
  int        gen_quiet_percent = 5;
  int        gen_duplicate_percent = 5;
  int        gen_stale_percent = 1;
  int        gen_fill_percent = 0;
  int        gen_follow_percent = 0;
  bit        gen_retired [MAX_CONNS];

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic string describe(bit [71:0] data);
    if (data[40])
      return $sformatf("signal conn 0x%04h first 0x%06h length %0d tag 0x%04h%s", data[15:0],
                       data[39:16], int'(data[48:41]) + 1, data[62:49], data[63] ? " quiet" : "");
    return $sformatf("packet conn 0x%04h psn 0x%06h", data[15:0], data[39:16]);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (reported < 40) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
      reported++;
    end
  endfunction

  // whether a record lies on the positions that the advance just ahead retired
  function automatic bit touches_retired(bit [71:0] data);
    bit [23:0] reused = last_retired_first + 24'd256;
    bit [23:0] amount = last_retired_end - last_retired_first;
    bit [23:0] length_minus_one = data[40] ? 24'(data[48:41]) : 24'd0;
    return 24'(data[39:16] - reused) < amount || 24'(reused - data[39:16]) <= length_minus_one;
  endfunction

  function automatic string record_at(int when);
    for (int n = accepted_cycles.size() - 1; n >= 0 && n >= accepted_cycles.size() - 64; n--)
      if (accepted_cycles[n] == when)
        return $sformatf("%0d cycles after record %0d, %s", cycle - when, n, describe(accepted_log[n]));
    return $sformatf("with no record taken %0d cycles before", cycle - when);
  endfunction

  function automatic bit [71:0] packet_record(bit [15:0] conn, bit [23:0] psn);
    bit [71:0] data = '0;
    data[15:0] = conn;
    data[39:16] = psn;
    data[71:64] = 8'(random32());
    return data;
  endfunction

  function automatic bit [71:0] signal_record(bit [15:0] conn, bit [23:0] first, int length,
                                              bit [13:0] tag, bit quiet);
    bit [71:0] data = '0;
    data[15:0] = conn;
    data[39:16] = first;
    data[40] = 1'b1;
    data[48:41] = 8'(length - 1);
    data[62:49] = tag;
    data[63] = quiet;
    data[71:64] = 8'(random32());
    return data;
  endfunction

  // ingress, outputs and the reference, one step per core clock edge

  always @(posedge clk) begin : core_edge
    result_t result;
    expect_t entry;
    int match;

    cycle++;

    // before the first reset has reached the synchronizers the outputs may be unknown
    if (!rst_n) begin
      if (in_ready !== 1'b0 && (reset_edges > 0 || outputs_checked))
        fail("in_ready is not low while rst_n is asserted");
      if (reset_edges > 0 && (cpl_valid === 1'b1 || prg_valid === 1'b1))
        fail("cpl_valid or prg_valid high during the core reset");
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    if (rst_n && outputs_checked) begin
      if ($isunknown(in_ready) || $isunknown(cpl_valid) || $isunknown(prg_valid))
        fail("unknown value on in_ready, cpl_valid or prg_valid");
    end

    // ingress transfer
    if (rst_n && holding && in_valid === 1'b1 && in_ready === 1'b1) begin
      if (cycle - core_release_cycle < 128)
        fail($sformatf("record taken %0d cycles after the core reset ended, before the memories were cleared",
                       cycle - core_release_cycle));
      base_before = base_of(held_record[15:0]);
      if (lookup(held_record[15:0]) >= 0 && held_record[15:0] == last_conn) begin
        behind_same++;
        if (last_advanced) begin
          behind_advance++;
          if (touches_retired(held_record))
            behind_reuse++;
        end
      end
      result = apply(held_record);
      last_conn = held_record[15:0];
      last_advanced = result.advanced;
      last_retired_first = base_before;
      last_retired_end = base_of(held_record[15:0]);
      accepted_log.push_back(held_record);
      accepted_cycles.push_back(cycle);
      if (trace)
        $display("%0d: record %0d %s: %s%s%s", cycle, accepted_total, describe(held_record),
                 outcome_name(result.outcome),
                 result.has_completion ? $sformatf(", completion 0x%08h", result.completion) : "",
                 result.has_progress ? $sformatf(", progress 0x%07h", result.progress) : "");
      if (result.has_completion) begin
        entry.word = result.completion;
        entry.cycle = cycle;
        entry.number = accepted_total;
        expected_completions.push_back(entry);
        if (expected_completions.size() > CREDITS)
          fail($sformatf("%0d completions outstanding, more than the %0d credits",
                         expected_completions.size(), CREDITS));
      end
      if (result.has_progress) begin
        entry.word = {4'b0, result.progress};
        entry.cycle = cycle;
        entry.number = accepted_total;
        expected_progress.push_back(entry);
      end
      accepted_total++;
      holding = 1'b0;
      if (measuring) begin
        if (measure_accepted == 0)
          measure_first_cycle = cycle;
        measure_last_cycle = cycle;
        measure_accepted++;
      end
    end else if (rst_n && in_valid === 1'b1 && in_ready !== 1'b1) begin
      stall_count++;
      if (measuring && measure_accepted > 0)
        measure_stalls++;
    end

    // completion port, in order; a word that is not the next one expected is sought among the
    // following few, so that one lost or extra completion is reported once
    if (rst_n && outputs_checked && cpl_valid === 1'b1) begin
      if (!head_seen) begin
        head_seen = 1'b1;
        head_cycle = cycle;
      end
      if (cpl_ready === 1'b1) begin
        match = -1;
        head_seen = 1'b0;
        completions_seen++;
        for (int k = 0; k < expected_completions.size() && k < 8 && match < 0; k++)
          if (expected_completions[k].word == cpl_data)
            match = k;
        if (match < 0) begin
          if (expected_completions.size() == 0)
            fail($sformatf("unexpected completion 0x%08h (conn 0x%04h tag 0x%04h), none outstanding",
                           cpl_data, cpl_data[29:14], cpl_data[13:0]));
          else
            fail($sformatf("unexpected completion 0x%08h (conn 0x%04h tag 0x%04h), the next expected is 0x%08h from record %0d, %s",
                           cpl_data, cpl_data[29:14], cpl_data[13:0], expected_completions[0].word,
                           expected_completions[0].number, describe(accepted_log[expected_completions[0].number])));
        end else begin
          for (int k = 0; k < match; k++) begin
            entry = expected_completions.pop_front();
            fail($sformatf("completion 0x%08h (conn 0x%04h tag 0x%04h) of record %0d, %s, never came",
                           entry.word, entry.word[29:14], entry.word[13:0], entry.number,
                           describe(accepted_log[entry.number])));
          end
          entry = expected_completions.pop_front();
          if (cpl_ready_always) begin
            if (head_cycle - entry.cycle > latency_max)
              latency_max = head_cycle - entry.cycle;
            if (head_cycle - entry.cycle < latency_min)
              latency_min = head_cycle - entry.cycle;
            if (head_cycle - entry.cycle != COMPLETION_LATENCY)
              fail($sformatf("completion 0x%08h of record %0d, %s, came after %0d cycles, expected %0d",
                             entry.word, entry.number, describe(accepted_log[entry.number]),
                             head_cycle - entry.cycle, COMPLETION_LATENCY));
          end
        end
      end
    end

    // progress port: every word leaves a fixed number of cycles after its record
    if (rst_n && outputs_checked) begin
      while (expected_progress.size() > 0 && expected_progress[0].cycle + PROGRESS_LATENCY < cycle) begin
        entry = expected_progress.pop_front();
        fail($sformatf("progress word 0x%07h (slot %0d missing %0d conn 0x%04h) of record %0d, %s, never came",
                       entry.word[27:0], entry.word[27:25], entry.word[24:16], entry.word[15:0],
                       entry.number, describe(accepted_log[entry.number])));
      end
      if (prg_valid === 1'b1) begin
        progress_seen++;
        if (expected_progress.size() > 0 && expected_progress[0].cycle + PROGRESS_LATENCY == cycle) begin
          entry = expected_progress.pop_front();
          if (prg_data !== entry.word[27:0])
            fail($sformatf("progress expected 0x%07h (slot %0d missing %0d conn 0x%04h) from record %0d, %s, got 0x%07h (slot %0d missing %0d conn 0x%04h)",
                           entry.word[27:0], entry.word[27:25], entry.word[24:16], entry.word[15:0],
                           entry.number, describe(accepted_log[entry.number]), prg_data,
                           prg_data[27:25], prg_data[24:16], prg_data[15:0]));
        end else begin
          fail($sformatf("unexpected progress word 0x%07h (slot %0d missing %0d conn 0x%04h), %s",
                         prg_data, prg_data[27:25], prg_data[24:16], prg_data[15:0],
                         record_at(cycle - PROGRESS_LATENCY)));
        end
      end
    end

    // a command takes effect in the first cycle in which it holds the ingress
    if (rst_n && command_pending != COMMAND_NONE && in_ready === 1'b0) begin
      case (command_pending)
        COMMAND_INSTALL: install(command_conn, command_valid, command_base, command_way);
        COMMAND_READ_MAP: command_snapshot = {map_valid[command_way][command_set], 15'b0,
                                              map_conn[command_way][command_set]};
        COMMAND_READ_BASE: command_snapshot = {8'b0, base[command_way][command_set]};
        default: ;
      endcase
      command_pending = COMMAND_NONE;
      command_taken = 1'b1;
    end

    // next ingress record
    if (flush_input) begin
      flush_input = 1'b0;
      record_queue.delete();
    end
    if (!holding && record_queue.size() > 0 && chance(valid_percent)) begin
      held_record = record_queue.pop_front();
      holding = 1'b1;
    end
    in_valid <= holding;
    in_data <= holding ? held_record : {72{1'b0}};
    cpl_ready <= chance(cpl_ready_percent);
    if (cpl_ready_percent < 100)
      cpl_ready_always = 1'b0;
  end

  // register port rules

  always @(posedge reg_clk) begin : register_edge
    if (!reg_rst_n) begin
      if (reg_ack !== 1'b0 && (register_reset_edges > 0 || outputs_checked))
        fail("reg_ack is not low while reg_rst_n is asserted");
      register_reset_edges++;
    end else if (outputs_checked) begin
      if ($isunknown(reg_ack))
        fail("unknown value on reg_ack");
      if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen)
        fail("reg_ack fell while the request was still held");
    end
    if (reg_rst_n)
      register_reset_edges = 0;
    if (reg_ack === 1'b1 && !reg_ack_seen)
      ack_rises++;
    reg_ack_seen = reg_ack === 1'b1;
    reg_req_seen = reg_req === 1'b1;
  end

  // ingress holds out of reset, one for each register command while cpl_ready stays high
  always @(posedge clk) begin : ingress_edge
    clk_rise_ns = $realtime;
    if (rst_n && ingress_open && in_ready === 1'b0)
      ingress_holds++;
    ingress_open = rst_n && in_ready === 1'b1;
  end

  // register accesses, driven and sampled on the falling edge of reg_clk
  // Each crossing of the handshake may take a cycle more or less of either clock, so an access
  // is checked for its handshake, order and data, never for its number of cycles.

  task automatic access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit completed);
    int waited;
    int resets = reg_reset_count;
    real raised_ns;

    completed = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    raised_ns = $realtime;

    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_reset_count != resets)
        return;
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%04h", addr));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (write && reg_rdata !== '0)
      fail($sformatf("reg_rdata is 0x%08h after the write to 0x%04h was acknowledged", reg_rdata, addr));
    if (!rst_n || $realtime < core_release_ns) begin
      if (raised_ns > core_assert_ns + 3.0 * reg_period_ns)
        fail($sformatf("reg_ack for the access to 0x%04h while the core is in reset", addr));
    end else if (raised_ns > core_assert_ns + 3.0 * reg_period_ns &&
                 $realtime < core_release_ns + 128.0 * period_ns) begin
      fail($sformatf("reg_ack for the access to 0x%04h before the core cleared its memories", addr));
    end
    repeat (hold_after_ack) begin
      @(negedge reg_clk);
      if (reg_reset_count != resets)
        return;
    end

    reg_req = 1'b0;
    reg_wdata = 32'(random32());
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_reset_count != resets)
        return;
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("reg_ack stayed high after the access to 0x%04h", addr));
        return;
      end
    end while (reg_ack !== 1'b0);
    completed = 1'b1;
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] wdata);
    bit [31:0] rdata;
    bit completed;
    access(1'b1, addr, wdata, rdata, completed);
    if (!completed)
      fail($sformatf("write to 0x%04h not completed", addr));
  endtask

  task automatic reg_read_check(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] rdata;
    bit completed;
    access(1'b0, addr, '0, rdata, completed);
    if (!completed)
      fail($sformatf("read of %s not completed", what));
    else if (rdata !== expected)
      fail($sformatf("read of %s at 0x%04h expected 0x%08h, got 0x%08h", what, addr, expected, rdata));
  endtask

  // INSTALL_CONN and INSTALL_BASE are written in accesses of their own, so they never change
  // while an install runs, and the cycle in which the core copies them is not visible.
  task automatic install_entry(bit [15:0] conn, bit valid, bit [23:0] base_psn, int way);
    if (!staged_known || staged_conn != {valid, conn}) begin
      reg_write_word(ADDR_INSTALL_CONN, {15'b0, valid, conn});
      staged_conn = {valid, conn};
    end
    if (!staged_known || staged_base != base_psn) begin
      reg_write_word(ADDR_INSTALL_BASE, {8'b0, base_psn});
      staged_base = base_psn;
    end
    staged_known = 1'b1;
    command_conn = conn;
    command_valid = valid;
    command_base = base_psn;
    command_way = way;
    command_taken = 1'b0;
    command_pending = COMMAND_INSTALL;
    reg_write_word(ADDR_INSTALL, 32'(way));
    if (!command_taken)
      fail($sformatf("install of conn 0x%04h never held the ingress", conn));
    command_pending = COMMAND_NONE;
  endtask

  task automatic read_entry_check(bit [15:0] conn, int way, bit read_base);
    bit [31:0] rdata;
    bit completed;
    int set_index = int'(fold(conn));
    bit [15:0] addr = (read_base ? ADDR_BASE : ADDR_MAP) + 16'(set_index * 4 + way);

    command_way = way;
    command_set = set_index;
    command_taken = 1'b0;
    command_pending = read_base ? COMMAND_READ_BASE : COMMAND_READ_MAP;
    access(1'b0, addr, '0, rdata, completed);
    if (!completed || !command_taken) begin
      fail($sformatf("read of entry %0d/%0d not completed or never held the ingress", set_index, way));
    end else if (rdata !== command_snapshot) begin
      fail($sformatf("read of %s set %0d way %0d expected 0x%08h, got 0x%08h",
                     read_base ? "BASE" : "MAP", set_index, way, command_snapshot, rdata));
    end
    command_pending = COMMAND_NONE;
  endtask

  // connections and their traffic

  function automatic void generator_reset(int index, bit [23:0] base_psn);
    gen_base[index] = base_psn;
    gen_next[index] = base_psn;
    gen_open[index] = 0;
  endfunction

  function automatic int add_connection(bit [15:0] hint, int way, bit [23:0] base_psn);
    bit [15:0] conn = hint;
    int index = conn_count;
    while (1) begin
      bit clash = entry_taken[way][int'(fold(conn))];
      for (int i = 0; i < conn_count; i++)
        if (conn_id[i] == conn)
          clash = 1'b1;
      if (!clash)
        break;
      conn = conn + 16'h0105;
    end
    entry_taken[way][int'(fold(conn))] = 1'b1;
    conn_id[index] = conn;
    conn_way[index] = way;
    generator_reset(index, base_psn);
    conn_count++;
    return index;
  endfunction

  task automatic install_connections(int first, int count, bit [23:0] base_psn);
    for (int i = first; i < first + count; i++) begin
      install_entry(conn_id[i], 1'b1, base_psn, conn_way[i]);
      generator_reset(i, base_psn);
    end
  endtask

  task automatic create_connections(int count, bit [15:0] start, bit [23:0] base_psn);
    int first = conn_count;
    for (int i = 0; i < count; i++)
      void'(add_connection(start + 16'(i * 16'h0A37), i % WAYS, base_psn));
    install_connections(first, count, base_psn);
  endtask

  function automatic void retire_ranges(int index);
    while (gen_open[index] > 0 && range_signalled[index][0] && range_left[index][0] == 0) begin
      gen_base[index] = range_first[index][0] + 24'(range_length[index][0]);
      gen_retired[index] = 1'b1;
      for (int r = 1; r < gen_open[index]; r++) begin
        range_first[index][r - 1] = range_first[index][r];
        range_length[index][r - 1] = range_length[index][r];
        range_tag[index][r - 1] = range_tag[index][r];
        range_quiet[index][r - 1] = range_quiet[index][r];
        range_signalled[index][r - 1] = range_signalled[index][r];
        range_unsent[index][r - 1] = range_unsent[index][r];
        range_left[index][r - 1] = range_left[index][r];
      end
      gen_open[index]--;
    end
  endfunction

  function automatic void open_range(int index, int length, bit quiet);
    int r = gen_open[index];
    range_first[index][r] = gen_next[index];
    range_length[index][r] = length;
    range_tag[index][r] = 14'(random32());
    range_quiet[index][r] = quiet;
    range_signalled[index][r] = 1'b0;
    range_unsent[index][r] = '0;
    for (int i = 0; i < length; i++)
      range_unsent[index][r][i] = 1'b1;
    range_left[index][r] = length;
    gen_next[index] = gen_next[index] + 24'(length);
    gen_open[index]++;
  endfunction

  function automatic bit [71:0] range_signal(int index, int r);
    range_signalled[index][r] = 1'b1;
    return signal_record(conn_id[index], range_first[index][r], range_length[index][r],
                         range_tag[index][r], range_quiet[index][r]);
  endfunction

  function automatic bit [71:0] range_packet(int index, int r, int offset);
    range_unsent[index][r][offset] = 1'b0;
    range_left[index][r]--;
    return packet_record(conn_id[index], range_first[index][r] + 24'(offset));
  endfunction

  // the next record of a connection that keeps its ranges covering the PSN space
  function automatic bit [71:0] generate_record(int index);
    bit [71:0] data;
    int r;
    int room = 256 - int'(24'(gen_next[index] - gen_base[index]));

    // a range on the positions that the record just ahead retired
    if (gen_retired[index] && gen_open[index] < SLOTS && room > 0 && chance(gen_follow_percent)) begin
      gen_retired[index] = 1'b0;
      open_range(index, chance(gen_fill_percent) ? room : 1 + below(gen_max_length < room ? gen_max_length : room),
                 chance(gen_quiet_percent));
      r = gen_open[index] - 1;
      data = chance(50) ? range_signal(index, r) : range_packet(index, r, below(range_length[index][r]));
      retire_ranges(index);
      return data;
    end
    gen_retired[index] = 1'b0;

    if (gen_open[index] < SLOTS && room > 0 && (gen_open[index] == 0 || chance(25))) begin
      int length = chance(gen_fill_percent) ? room : 1 + below(gen_max_length < room ? gen_max_length : room);
      open_range(index, length, chance(gen_quiet_percent));
    end

    if (chance(gen_stale_percent))
      return packet_record(conn_id[index], gen_base[index] - 24'(1 + below(300)));

    r = below(gen_open[index]);
    while (range_signalled[index][r] && range_left[index][r] == 0)
      r = (r + 1) % gen_open[index];

    if (range_left[index][r] < range_length[index][r] && chance(gen_duplicate_percent)) begin
      int offset = below(range_length[index][r]);
      while (range_unsent[index][r][offset])
        offset = (offset + 1) % range_length[index][r];
      return packet_record(conn_id[index], range_first[index][r] + 24'(offset));
    end

    if (!range_signalled[index][r] && (range_left[index][r] == 0 || below(range_left[index][r] + 1) == 0)) begin
      data = range_signal(index, r);
    end else begin
      int offset = below(range_length[index][r]);
      while (!range_unsent[index][r][offset])
        offset = (offset + 1) % range_length[index][r];
      data = range_packet(index, r, offset);
    end
    retire_ranges(index);
    return data;
  endfunction

  // the remaining records of every open range, in a random order
  task automatic close_ranges(int first, int count);
    bit any;
    do begin
      any = 1'b0;
      for (int i = first; i < first + count; i++) begin
        if (gen_open[i] > 0) begin
          int r = 0;
          any = 1'b1;
          while (r < gen_open[i] && range_signalled[i][r] && range_left[i][r] == 0)
            r++;
          if (r < gen_open[i]) begin
            if (!range_signalled[i][r] && (range_left[i][r] == 0 || chance(30))) begin
              record_queue.push_back(range_signal(i, r));
            end else begin
              int offset = 0;
              while (!range_unsent[i][r][offset])
                offset++;
              record_queue.push_back(range_packet(i, r, offset));
            end
          end
          retire_ranges(i);
        end
      end
    end while (any);
  endtask

  // traffic and waits

  task automatic keep_fed(int cycles, int first, int count);
    repeat (cycles) begin
      @(negedge clk);
      while (record_queue.size() < 2)
        record_queue.push_back(generate_record(first + below(count)));
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_input_drained();
    int waited = 0;
    while ((record_queue.size() > 0 || holding) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail("ingress never took the queued records");
  endtask

  task automatic wait_outputs_drained();
    int waited = 0;
    wait_input_drained();
    while ((expected_completions.size() > 0 || expected_progress.size() > 0) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(40);
  endtask

  task automatic push(bit [71:0] data);
    record_queue.push_back(data);
  endtask

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_assert_ns = $realtime;
    reset_all();
    expected_completions.delete();
    expected_progress.delete();
    head_seen = 1'b0;
    command_pending = COMMAND_NONE;
    staged_known = 1'b0;
    for (int i = 0; i < conn_count; i++)
      gen_open[i] = 0;
    #0.002;
    if (in_ready !== 1'b0)
      fail("in_ready still high just after rst_n was asserted");
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_ns = $realtime;
    core_release_cycle = cycle;
  endtask

  task automatic register_reset_assert();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_reset_count++;
    rdata_at_reset = reg_rdata;
    #0.002;
    if (reg_ack !== 1'b0)
      fail("reg_ack still high just after reg_rst_n was asserted");
  endtask

  task automatic register_reset_release();
    if (outputs_checked && reg_rdata !== rdata_at_reset)
      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h during a register reset", rdata_at_reset, reg_rdata));
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_all();
    core_assert_ns = 0.0;
    repeat (4) @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    core_reset_release();
    register_reset_release();
    wait_cycles(4);
    outputs_checked = 1'b1;
    reg_read_check(ADDR_ID, ID_VALUE, "ID");
    reg_read_check(ADDR_STATUS, 32'h1, "STATUS");
    if (in_ready !== 1'b1)
      fail("in_ready low once the core reports ready");
  endtask

  // end of a run

  task automatic check_counters();
    string names [7] = '{"UNMAPPED", "STALE", "OUTSIDE", "SIG_REJECT", "SLOT_FULL", "COMPLETIONS", "RECORDS"};
    for (int c = 0; c < 7; c++)
      reg_read_check(ADDR_COUNTERS + 16'(c), counters[c], names[c]);
  endtask

  task automatic finish_run();
    valid_percent = 100;
    cpl_ready_percent = 100;
    wait_outputs_drained();
    if (expected_completions.size() > 0)
      fail($sformatf("%0d completions never came, the first 0x%08h from record %0d, %s",
                     expected_completions.size(), expected_completions[0].word,
                     expected_completions[0].number, describe(accepted_log[expected_completions[0].number])));
    if (expected_progress.size() > 0)
      fail($sformatf("%0d progress words never came, the first 0x%07h from record %0d, %s",
                     expected_progress.size(), expected_progress[0].word[27:0],
                     expected_progress[0].number, describe(accepted_log[expected_progress[0].number])));
    check_counters();
    for (int i = 0; i < conn_count && i < 6; i++)
      if (lookup(conn_id[i]) == conn_way[i])
        read_entry_check(conn_id[i], conn_way[i], 1'b1);

    $display("records %0d, completions %0d, progress words %0d", accepted_total, completions_seen, progress_seen);
    $display("records right behind one of the same connection %0d, right behind a base advance %0d, on the positions it retired %0d",
             behind_same, behind_advance, behind_reuse);
    $display("reference counters: unmapped %0d, stale %0d, outside %0d, signals rejected %0d, slots full %0d, ranges completed %0d",
             counters[UNMAPPED], counters[STALE], counters[OUTSIDE], counters[SIG_REJECT], counters[SLOT_FULL],
             counters[COMPLETIONS]);
    if (latency_max > 0)
      $display("completion latency %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // background traffic

  function automatic bit [15:0] unmapped_conn();
    bit [15:0] conn = 16'(random32());
    while (lookup(conn) >= 0)
      conn = conn + 16'd1;
    return conn;
  endfunction

  function automatic bit [71:0] noise_record();
    int index = noise_first + below(noise_count);
    bit [15:0] conn = conn_id[index];
    bit [23:0] start = base_of(conn);
    int offset;
    bit [71:0] data;

    case (below(10))
      0: offset = -(1 + below(4000));
      1: offset = 256 + below(4000);
      2, 3: offset = below(256);
      default: offset = below(48);
    endcase
    if (chance(35)) begin
      int length = chance(5) ? 256 - below(3) : 1 + below(8);
      data = signal_record(conn, start + 24'(offset), length, 14'(random32()), chance(15));
    end else begin
      data = packet_record(conn, start + 24'(offset));
      data[63:41] = 23'(random32());
    end
    return data;
  endfunction

  function automatic bit [71:0] traffic_record();
    int index;
    if (noise_count > 0 && chance(noise_percent))
      return noise_record();
    if (chance(unmapped_percent))
      return packet_record(unmapped_conn(), 24'(random32()));
    index = traffic_first + below(traffic_count);
    for (int tries = 0; tries < traffic_count && !conn_active[index]; tries++)
      index = traffic_first + (index - traffic_first + 1) % traffic_count;
    if (!conn_active[index])
      return packet_record(unmapped_conn(), 24'(random32()));
    return generate_record(index);
  endfunction

  task automatic feeder();
    forever begin
      @(negedge clk);
      if (traffic_on)
        while (record_queue.size() < 2)
          record_queue.push_back(traffic_record());
    end
  endtask

  task automatic start_traffic(int first, int count);
    traffic_first = first;
    traffic_count = count;
    for (int i = first; i < first + count; i++)
      conn_active[i] = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_input_drained();
  endtask

  // a reinstall while the other connections keep their traffic
  task automatic reinstall_live(int index, bit [15:0] conn, bit valid, bit [23:0] base_psn);
    conn_active[index] = 1'b0;
    wait_cycles(4);
    install_entry(conn, valid, base_psn, conn_way[index]);
    conn_id[index] = conn;
    generator_reset(index, base_psn);
    conn_active[index] = valid;
  endtask

  // sustained workload

  task automatic burst(int first, int count, bit signals_first);
    close_ranges(first, count);
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = first; i < first + count; i++) begin
        open_range(i, 1, 1'b0);
        if (signals_first)
          push(range_signal(i, gen_open[i] - 1));
        else
          push(range_packet(i, gen_open[i] - 1, 0));
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = first; i < first + count; i++) begin
        if (signals_first)
          push(range_packet(i, k, 0));
        else
          push(range_signal(i, k));
      end
    end
    for (int i = first; i < first + count; i++)
      retire_ranges(i);
  endtask

  task automatic run_workload();
    real rate;
    create_connections(24, 16'h0101, 24'h000000);
    create_connections(24, 16'hC4B3, 24'hFFFF40);

    start_traffic(0, 48);
    wait_cycles(100);
    measuring = 1'b1;
    wait_cycles(4000);
    @(negedge clk);
    burst(0, 48, 1'b1);
    wait_cycles(3000);
    @(negedge clk);
    burst(0, 48, 1'b0);
    gen_max_length = 64;
    wait_cycles(3000);
    gen_max_length = 4;
    gen_duplicate_percent = 15;
    wait_cycles(3000);
    traffic_on = 1'b0;
    wait_input_drained();
    measuring = 1'b0;

    rate = real'(measure_accepted) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("measured %0d records in %0d cycles, %0d stalled cycles", measure_accepted,
             measure_last_cycle - measure_first_cycle + 1, measure_stalls);
    wait_outputs_drained();
    $display("FIGURE records_per_cycle %0.4f", rate);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (measure_stalls > 0)
      fail($sformatf("in_ready low in %0d cycles of the sustained workload", measure_stalls));
  endtask

  // back-to-back records of one connection

  function automatic bit [71:0] filler(int scenario_index, int kind, int number);
    int way = conn_way[scenario_index];
    int other;
    case (kind)
      0: other = filler_conn[way];
      1: other = filler_conn[(way + 1) % WAYS];
      4: other = filler_conn[(way + 1 + number % (WAYS - 1)) % WAYS];
      default: other = -1;
    endcase
    filler_count++;
    if (other < 0)
      return packet_record(conn_id[scenario_index], base_of(conn_id[scenario_index]) + 24'd230 + 24'(number));
    return packet_record(conn_id[other], gen_base[other] + 24'(filler_count % 256));
  endfunction

  // kind 0: same slice, 1: next slice, 2: same connection; 3 alternates 0 and 1, 4 takes the
  // other slices in turn
  task automatic push_fillers(int index, int kind, int count, bit [23:0] start);
    for (int n = 0; n < count; n++) begin
      int k = kind == 3 ? n % 2 : kind;
      if (k == 2)
        push(packet_record(conn_id[index], start + 24'd230 + 24'(n)));
      else
        push(filler(index, k, n));
    end
  endtask

  task automatic fresh(int index, bit [23:0] base_psn);
    wait_input_drained();
    install_entry(conn_id[index], 1'b1, base_psn, conn_way[index]);
  endtask

  // a distance in records is one in cycles only while the ingress takes one record each cycle
  task automatic expect_back_to_back(int count, string what);
    int last;
    wait_input_drained();
    last = accepted_cycles.size() - 1;
    for (int n = last - count + 2; n <= last; n++)
      if (accepted_cycles[n] != accepted_cycles[n - 1] + 1)
        fail($sformatf("%s: record %0d taken %0d cycles after the one before, not in the next cycle",
                       what, n, accepted_cycles[n] - accepted_cycles[n - 1]));
  endtask

  // The range of one packet at the base is completed by its signal right behind the packet.
  // The next record of the connection comes the given number of records after the signal:
  // a duplicate of the packet, then the signal of the range 256 positions on and its packet
  // (kind 0); a packet 256 positions on, then its signal (1); or that signal, then the packet
  // (2). A record up to twelve behind the signal still carries the old base from the
  // admission, so only the slice's forwarding and base history give it the new one.
  task automatic round_trip(int h, int kind, int filler_kind, int distance, bit [23:0] b, bit [13:0] tag);
    bit [15:0] c = conn_id[h];
    fresh(h, b);
    push(packet_record(c, b));
    push(signal_record(c, b, 1, tag, 1'b0));
    push_fillers(h, filler_kind, distance - 1, b);
    case (kind)
      0: begin
        push(packet_record(c, b));
        push(signal_record(c, b + 24'd256, 1, tag + 14'd1, 1'b0));
        push(packet_record(c, b + 24'd256));
      end
      1: begin
        push(packet_record(c, b + 24'd256));
        push(signal_record(c, b + 24'd256, 1, tag + 14'd1, 1'b0));
      end
      default: begin
        push(signal_record(c, b + 24'd256, 1, tag + 14'd1, 1'b0));
        push(packet_record(c, b + 24'd256));
      end
    endcase
    expect_back_to_back(record_queue.size(),
                        $sformatf("round trip %0d, distance %0d, conn 0x%04h", kind, distance, c));
  endtask

  task automatic run_hazards();
    bit [15:0] c;
    bit [23:0] b;
    int h;
    for (int w = 0; w < WAYS; w++)
      hazard_conn[w] = add_connection(16'h1234 + 16'(w * 16'h0311), w, 24'h0);
    for (int w = 0; w < WAYS; w++)
      filler_conn[w] = add_connection(16'h5A5A + 16'(w * 16'h0213), w, 24'h000100);
    install_connections(filler_conn[0], WAYS, 24'h000100);

    // each case in every slice, its connection rotated over the ways
    for (int shift = 0; shift < WAYS; shift++)
      hazard_cases(shift);

    // The decision right behind a record of its own connection takes the base advance from
    // that record's state. Each slice and slot completes the range at the base there, and the
    // next record lands just around the new base or the new upper end of the window.
    for (int w = 0; w < WAYS; w++) begin
      h = hazard_conn[w];
      c = conn_id[h];
      foreach (advance_bases[m]) begin
        for (int k = 0; k < SLOTS; k++) begin
          foreach (edge_offsets[n]) begin
            b = advance_bases[m];
            fresh(h, b);
            for (int i = 0; i < SLOTS; i++) begin
              if (i == k)
                push(signal_record(c, b, 4, 14'h0900 + 14'(n), 1'b0));
              else
                push(signal_record(c, b + 24'(10 * i + 10), 2, 14'h0940 + 14'(i), 1'b0));
            end
            for (int i = 0; i < 4; i++)
              push(packet_record(c, b + 24'(i)));
            push(packet_record(c, b + 24'd4 + 24'(edge_offsets[n])));
            push(signal_record(c, b + 24'd4, 2, 14'h0980 + 14'(n), 1'b0));
            push(packet_record(c, b + 24'd4));
            push(packet_record(c, b + 24'd5));
          end
        end
      end
    end

    // a signal right behind a record of its connection, ending where a done or pending range
    // starts, so that the base later runs through both
    for (int w = 0; w < WAYS; w++) begin
      h = hazard_conn[w];
      c = conn_id[h];
      for (int target = 0; target < SLOTS; target++) begin
        for (int target_done = 0; target_done < 2; target_done++) begin
          int retired = (target + 1 + target_done) % SLOTS;
          if (retired == target)
            retired = (retired + 1) % SLOTS;
          b = 24'h002000 + 24'(target * 24'h10F);
          fresh(h, b);
          for (int i = 0; i < SLOTS; i++) begin
            if (i == retired)
              push(signal_record(c, b, 4, 14'h0A00 + 14'(i), 1'b0));
            else if (i == target)
              push(signal_record(c, b + 24'd8, 4, 14'h0A00 + 14'(i), 1'b0));
            else
              push(signal_record(c, b + 24'(30 + 10 * i), 2, 14'h0A00 + 14'(i), 1'b0));
          end
          if (target_done != 0)
            for (int i = 8; i < 12; i++)
              push(packet_record(c, b + 24'(i)));
          else
            push(packet_record(c, b + 24'd8));
          for (int i = 0; i < 7; i++)
            push(packet_record(c, b + 24'(i)));
          if (target_done != 0)
            push(packet_record(c, b + 24'd7));
          push(signal_record(c, b + 24'd4, 4, 14'h0A40 + 14'(target), 1'b0));
          if (target_done == 0)
            for (int i = 7; i < 12; i++)
              if (i != 8)
                push(packet_record(c, b + 24'(i)));
          push(packet_record(c, b + 24'd9));
          push(signal_record(c, b + 24'd12, 2, 14'h0A80 + 14'(target), 1'b0));
          push(packet_record(c, b + 24'd12));
          push(packet_record(c, b + 24'd13));
          push(packet_record(c, b + 24'd268));
        end
      end
    end

    // a stale duplicate and the next window's signal, each 1 to 13 records behind the signal
    // that moved the base, and the packet at the old base + 256 right behind it, with the
    // records between from the same slice or from the others
    for (int w = 0; w < WAYS; w++) begin
      for (int kind = 0; kind <= 2; kind += 2)
        for (int filler_kind = 0; filler_kind <= 4; filler_kind += 4)
          for (int d = 1; d <= 13; d++)
            round_trip(hazard_conn[w], kind, filler_kind, d, 24'h0031F8 + 24'(d),
                       14'h2400 + 14'(kind * 64 + filler_kind * 8 + 2 * d));
      round_trip(hazard_conn[w], 1, 0, 1, 24'h0031F8, 14'h2440);
    end

    for (int w = 0; w < WAYS; w++)
      range_cases(hazard_conn[w]);
    lookup_cases();
    drain_cases();
    credit_cases();
    wait_input_drained();
  endtask

  task automatic hazard_cases(int shift);
    bit [15:0] c;
    bit [23:0] b;
    int h;

    // a signal, then its last packet 1 to 10 records later
    h = hazard_conn[(0 + shift) % WAYS];
    c = conn_id[h];
    for (int kind = 2; kind <= 3; kind++) begin
      for (int d = 1; d <= 10; d++) begin
        b = 24'h000040;
        fresh(h, b);
        for (int i = 0; i < d % 3; i++)
          push(packet_record(c, b + 24'(i)));
        push(signal_record(c, b, d % 3 + 1, 14'h0100 + 14'(d), 1'b0));
        push_fillers(h, kind, d - 1, b);
        push(packet_record(c, b + 24'(d % 3)));
      end
    end

    // two signals, one free slot
    for (int d = 1; d <= 3; d++) begin
      b = 24'h000040;
      fresh(h, b);
      for (int i = 0; i < 3; i++)
        push(signal_record(c, b + 24'(10 * i + 10), 1, 14'(i), 1'b0));
      push(signal_record(c, b + 24'd40, 1, 14'h0140, 1'b0));
      push_fillers(h, 3, d - 1, b);
      push(signal_record(c, b + 24'd50, 1, 14'h0150, 1'b0));
      push(packet_record(c, b + 24'd40));
      push(packet_record(c, b + 24'd50));
      push(packet_record(c, b + 24'd10));
    end

    // duplicate of the completing packet, then reuse of its position
    h = hazard_conn[(1 + shift) % WAYS];
    c = conn_id[h];
    for (int kind = 2; kind <= 3; kind++) begin
      for (int d = 1; d <= 10; d++) begin
        b = 24'hFFFFFE;
        fresh(h, b);
        push(signal_record(c, b, 4, 14'h0200 + 14'(d), 1'b0));
        for (int i = 0; i < 4; i++)
          push(packet_record(c, b + 24'(i)));
        push_fillers(h, kind, d - 1, b + 24'd4);
        push(packet_record(c, b + 24'd3));
        push(signal_record(c, b + 24'd256, 4, 14'h0280 + 14'(d), 1'b0));
        for (int i = 0; i < 4; i++)
          push(packet_record(c, b + 24'd256 + 24'(i)));
      end
    end

    // repeated signal behind the completing packet, retired or behind a gap
    h = hazard_conn[(2 + shift) % WAYS];
    c = conn_id[h];
    for (int gap = 0; gap <= 1; gap++) begin
      for (int kind = 2; kind <= 3; kind++) begin
        for (int d = 1; d <= 10; d++) begin
          bit [23:0] first;
          b = 24'h7FFF00;
          first = b + (gap != 0 ? 24'd10 : 24'd0);
          fresh(h, b);
          push(signal_record(c, first, 4, 14'h0300 + 14'(d), 1'b0));
          for (int i = 0; i < 4; i++)
            push(packet_record(c, first + 24'(i)));
          push_fillers(h, kind, d - 1, first + 24'd4);
          push(signal_record(c, first, 4, 14'h0300 + 14'(d), 1'b0));
          if (gap != 0) begin
            for (int i = 0; i < 10; i++)
              push(packet_record(c, b + 24'(i)));
            push(signal_record(c, b, 10, 14'h0340 + 14'(d), 1'b1));
          end
          push(signal_record(c, b + 24'd256, 4, 14'h0380 + 14'(d), 1'b0));
          for (int i = 0; i < 4; i++)
            push(packet_record(c, b + 24'd256 + 24'(i)));
        end
      end
    end

    // a freed slot taken again at once
    h = hazard_conn[(3 + shift) % WAYS];
    c = conn_id[h];
    for (int d = 1; d <= 10; d++) begin
      b = 24'h000000;
      fresh(h, b);
      push(signal_record(c, b, 4, 14'h0400 + 14'(d), 1'b0));
      for (int i = 0; i < 4; i++)
        push(packet_record(c, b + 24'(i)));
      push_fillers(h, d % 2 != 0 ? 3 : 2, d - 1, b + 24'd4);
      push(signal_record(c, b + 24'd4, 4, 14'h0480 + 14'(d), 1'b0));
      for (int i = 4; i < 8; i++)
        push(packet_record(c, b + 24'(i)));
      push(packet_record(c, b + 24'd9));
      push(signal_record(c, b + 24'd8, 2, 14'h04C0 + 14'(d), 1'b0));
      push(packet_record(c, b + 24'd8));
    end

    // the slice alone checks the window's upper end
    h = hazard_conn[(0 + shift) % WAYS];
    c = conn_id[h];
    for (int d = 1; d <= 10; d++) begin
      b = 24'h001000;
      fresh(h, b);
      push(signal_record(c, b, 64, 14'h0500 + 14'(d), 1'b0));
      for (int i = 0; i < 64; i++)
        push(packet_record(c, b + 24'(i)));
      push_fillers(h, 3, d - 1, b + 24'd64);
      push(packet_record(c, b + 24'd300));
      push(packet_record(c, b + 24'd320));
      push(signal_record(c, b + 24'd300, 1, 14'h0580 + 14'(d), 1'b0));
    end

    // a stale duplicate never counts
    h = hazard_conn[(1 + shift) % WAYS];
    c = conn_id[h];
    for (int d = 1; d <= 10; d++) begin
      b = 24'h000020;
      fresh(h, b);
      push(signal_record(c, b, 1, 14'h0600 + 14'(d), 1'b0));
      push(packet_record(c, b));
      push_fillers(h, d % 2 != 0 ? 3 : 2, d - 1, b + 24'd1);
      push(packet_record(c, b));
      push(signal_record(c, b + 24'd256, 1, 14'h0680 + 14'(d), 1'b0));
      push(packet_record(c, b + 24'd256));
    end

    // one decision never fills two slots
    h = hazard_conn[(2 + shift) % WAYS];
    c = conn_id[h];
    for (int d = 1; d <= 10; d++) begin
      b = 24'h000000;
      fresh(h, b);
      push(signal_record(c, b + 24'd5, 1, 14'h0700 + 14'(d), 1'b0));
      push(signal_record(c, b + 24'd6, 1, 14'h0740 + 14'(d), 1'b0));
      push_fillers(h, 3, d - 1, b);
      push(packet_record(c, b + 24'd5));
      push(packet_record(c, b + 24'd6));
      push(packet_record(c, b + 24'd0));
      push(packet_record(c, b + 24'd1));
      push(signal_record(c, b + 24'd2, 1, 14'h0780 + 14'(d), 1'b0));
      push(signal_record(c, b, 2, 14'h07C0 + 14'(d), 1'b0));
      push(packet_record(c, b + 24'd2));
      push(packet_record(c, b + 24'd3));
      push(packet_record(c, b + 24'd4));
      push(signal_record(c, b + 24'd3, 2, 14'h07E0 + 14'(d), 1'b0));
    end

    // slot chains: every slot of one connection done in consecutive records
    h = hazard_conn[(3 + shift) % WAYS];
    c = conn_id[h];
    for (int d = 1; d <= 4; d++) begin
      b = 24'h000100;
      fresh(h, b);
      for (int i = 0; i < SLOTS; i++)
        push(signal_record(c, b + 24'(i), 1, 14'h0800 + 14'(i), 1'b0));
      for (int i = SLOTS - 1; i >= 0; i--) begin
        push(packet_record(c, b + 24'(i)));
        push_fillers(h, 3, d - 1, b);
      end
      for (int i = 0; i < SLOTS; i++)
        push(signal_record(c, b + 24'(SLOTS + i), 1, 14'h0840 + 14'(i), 1'b0));
      for (int i = 0; i < SLOTS; i++)
        push(packet_record(c, b + 24'(SLOTS + i)));
    end
  endtask

  // Ranges at every position of every slot and across position 255, and base advances decided
  // with a record of another connection just ahead, so that the decision takes the state that
  // the earlier stages prepared rather than that of the decision before it.
  task automatic range_cases(int h);
    bit [15:0] c = conn_id[h];
    bit [23:0] b;

    // every slot at every position, completed in reverse order
    b = 24'h00A000;
    fresh(h, b);
    for (int round = 0; round < 256; round++) begin
      int lap = round / 64;
      for (int k = 0; k < SLOTS; k++)
        push(signal_record(c, b + 24'((k + lap) % SLOTS), 1, 14'h0B00 + 14'(k), 1'b0));
      push_fillers(h, 0, 1, b);
      for (int k = SLOTS - 1; k >= 0; k--)
        push(packet_record(c, b + 24'((k + lap) % SLOTS)));
      b = b + 24'(SLOTS);
    end

    // a range across position 255 in every slot, the other slots holding ranges behind it
    foreach (wrap_firsts[n]) begin
      for (int j = 0; j < SLOTS; j++) begin
        int length = wrap_lengths[n];
        b = 24'h00C000 + 24'(wrap_firsts[n]);
        fresh(h, b);
        for (int k = 0; k < SLOTS; k++) begin
          if (k == j)
            push(signal_record(c, b, length, 14'h0C00 + 14'(n * SLOTS + j), 1'b0));
          else
            push(signal_record(c, b + 24'(length + 2 * k), 1, 14'h0C40 + 14'(k), 1'b0));
        end
        push_fillers(h, 0, 1, b);
        for (int i = 0; i < length; i++)
          push(packet_record(c, b + 24'(i)));
        for (int k = 0; k < SLOTS; k++)
          if (k != j)
            push(packet_record(c, b + 24'(length + 2 * k)));
      end
    end

    // A signal over the whole window meets a pending range at its first position, then at its
    // last. Across position 255 the two ends come from different halves of the range mask.
    for (int p = 0; p < 256; p++) begin
      b = 24'h00E000 + 24'(p);
      fresh(h, b);
      push(signal_record(c, b, 1, 14'h0D00, 1'b0));
      push(signal_record(c, b, 256, 14'h0D01, 1'b0));
      push(packet_record(c, b));
      push(signal_record(c, b + 24'd256, 1, 14'h0D02, 1'b0));
      push_fillers(h, 0, 1, b);
      push(signal_record(c, b + 24'd1, 256, 14'h0D03, 1'b0));
      push(packet_record(c, b + 24'd256));
    end

    // a signal after all of its packets, at the base, with the base's upper bits carried or not
    foreach (carry_firsts[n]) begin
      for (int gap = 0; gap < 2; gap++) begin
        int length = carry_lengths[n];
        b = 24'h00F000 + 24'(carry_firsts[n]);
        fresh(h, b);
        for (int i = 0; i < length; i++)
          push(packet_record(c, b + 24'(i)));
        push_fillers(h, 0, gap, b);
        push(signal_record(c, b, length, 14'h0E00 + 14'(n), 1'b0));
        push(packet_record(c, b + 24'(length)));
        push(packet_record(c, b + 24'(length - 1)));
        push(packet_record(c, b + 24'(length + 255)));
        push(packet_record(c, b + 24'(length + 256)));
        push(signal_record(c, b + 24'(length + 1), 1, 14'h0E40 + 14'(n), 1'b0));
        push(packet_record(c, b + 24'(length + 1)));
      end
    end

    // the range at the base in each slot, completed by a packet with another connection just
    // ahead, and the next record right behind it around the new base
    foreach (run_lengths[n]) begin
      for (int j = 0; j < SLOTS; j++) begin
        foreach (edge_offsets[e]) begin
          int length = run_lengths[n];
          b = 24'h00D0F8;
          fresh(h, b);
          for (int k = 0; k < SLOTS; k++) begin
            if (k == j)
              push(signal_record(c, b, length, 14'h0F00 + 14'(e), 1'b0));
            else
              push(signal_record(c, b + 24'(length + 2 + 2 * k), 1, 14'h0F40 + 14'(k), 1'b0));
          end
          for (int i = 0; i < length - 1; i++)
            push(packet_record(c, b + 24'(i)));
          push_fillers(h, 0, 1, b);
          push(packet_record(c, b + 24'(length - 1)));
          push(packet_record(c, b + 24'(length + edge_offsets[e])));
          push(signal_record(c, b + 24'(length), 2, 14'h0F80 + 14'(e), 1'b0));
        end
      end
    end

    // A run that ends at position 0, where every slot that the clear left free begins, retires
    // with three records of another connection ahead. Signals right behind then fill the freed
    // slots up to slot k, whose range completes away from the new base.
    for (int k = 1; k < SLOTS; k++) begin
      b = 24'h0080F0;
      fresh(h, b);
      push(signal_record(c, b, 16, 14'h0A10, 1'b0));
      for (int i = 0; i < 15; i++)
        push(packet_record(c, b + 24'(i)));
      push_fillers(h, 0, 3, b);
      push(packet_record(c, b + 24'd15));
      for (int i = 0; i <= k; i++)
        push(signal_record(c, b + 24'(18 + 2 * i), 1, 14'h0A20 + 14'(i), 1'b0));
      push(packet_record(c, b + 24'(18 + 2 * k)));
      push(packet_record(c, b + 24'd16));
      push(packet_record(c, b + 24'd17));
    end

    // The same for a run in slot j that ends 256 positions after the first of the range that
    // slot k held and retired, so that the free slot k keeps a first equal to the run's end.
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int other = 1;
        if (k == j)
          continue;
        b = 24'h0090C0;
        fresh(h, b);
        for (int i = 0; i < SLOTS; i++) begin
          if (i == k) begin
            push(signal_record(c, b, 1, 14'h0A30, 1'b0));
          end else if (i == j) begin
            push(signal_record(c, b + 24'd3, 253, 14'h0A31, 1'b0));
          end else begin
            push(signal_record(c, b + 24'(other), 1, 14'h0A32 + 14'(other), 1'b0));
            other++;
          end
        end
        for (int i = 0; i < 255; i++)
          push(packet_record(c, b + 24'(i)));
        push_fillers(h, 0, 3, b);
        push(packet_record(c, b + 24'd255));
        for (int i = 0; i <= k; i++)
          push(signal_record(c, b + 24'(258 + 2 * i), 1, 14'h0A38 + 14'(i), 1'b0));
        push(packet_record(c, b + 24'(258 + 2 * k)));
        push(packet_record(c, b + 24'd256));
        push(packet_record(c, b + 24'd257));
      end
    end
  endtask

  // admission lookup, command drain and credits

  // a connection that is not installed but shares the set of an installed one
  function automatic bit [15:0] set_neighbour(bit [15:0] conn);
    bit [15:0] other;
    for (int k = 1; k < 128; k++) begin
      other = conn ^ {2'b00, 7'(k), 7'(k)};
      if (lookup(other) < 0)
        return other;
    end
    return unmapped_conn();
  endfunction

  // Records of a connection that shares its set with an installed way are UNMAPPED, even while
  // that way has a range that they would complete. The last record of each round is unmapped
  // and the counter is read with the ingress idle, so a count that goes on while idle shows.
  task automatic lookup_cases();
    bit [15:0] c;
    bit [15:0] other;
    bit [23:0] b;
    int h;
    for (int w = 0; w < WAYS; w++) begin
      h = hazard_conn[w];
      c = conn_id[h];
      other = set_neighbour(c);
      b = 24'h004000 + 24'(w * 24'h31);
      fresh(h, b);
      push(signal_record(c, b, 2, 14'h3000 + 14'(w), 1'b0));
      push(packet_record(other, b));
      push(packet_record(other, b + 24'd1));
      push(packet_record(c, b));
      push(signal_record(other, b + 24'd2, 1, 14'h3010 + 14'(w), 1'b0));
      push(packet_record(other, b + 24'd2));
      push(packet_record(c, b + 24'd1));
      push(packet_record(other, b + 24'd300));
      wait_input_drained();
      wait_cycles(20);
      reg_read_check(ADDR_COUNTERS + 16'(UNMAPPED), counters[UNMAPPED],
                     $sformatf("UNMAPPED after records of conn 0x%04h beside way %0d", other, w));
      push(signal_record(c, b + 24'd2, 1, 14'h3020 + 14'(w), 1'b0));
      push(packet_record(c, b + 24'd2));
      wait_input_drained();
      wait_cycles(20);
      reg_read_check(ADDR_COUNTERS + 16'(UNMAPPED), counters[UNMAPPED],
                     $sformatf("UNMAPPED after conn 0x%04h", c));
    end
  endtask

  // Base advances in every record, alternating between two connections, until the ingress
  // stops for the reinstall of one of them at a base half the PSN space away. The command must
  // wait until the last advance has been written: a late advance of the reinstalled connection
  // overwrites its new base, and one that meets the install's own write is lost for the other.
  // Both orders are run, so that either connection can have the last record before the stop.
  task automatic drain_cases();
    bit [15:0] c;
    bit [15:0] other;
    bit [23:0] b = 24'h005000;
    bit [23:0] moved = b + 24'h400000;
    int h;
    int k;
    for (int w = 0; w < WAYS; w++) begin
      for (int order = 0; order < 2; order++) begin
        h = hazard_conn[w];
        k = hazard_conn[(w + 1) % WAYS];
        c = conn_id[h];
        other = conn_id[k];
        fresh(h, b);
        fresh(k, b);
        for (int i = 0; i < 100; i++) begin
          push(packet_record(c, b + 24'(i)));
          push(packet_record(other, b + 24'(i)));
        end
        wait_input_drained();
        for (int i = 0; i < 100; i++) begin
          bit [13:0] tag = 14'h3100 + 14'(i);
          if (order == 0)
            push(signal_record(c, b + 24'(i), 1, tag, 1'b0));
          push(signal_record(other, b + 24'(i), 1, tag, 1'b0));
          if (order != 0)
            push(signal_record(c, b + 24'(i), 1, tag, 1'b0));
        end
        install_entry(c, 1'b1, moved, conn_way[h]);
        if (record_queue.size() == 0)
          fail($sformatf("drain case of conn 0x%04h: the records ran out before the install", c));
        read_entry_check(c, conn_way[h], 1'b1);
        read_entry_check(other, conn_way[k], 1'b1);
        wait_input_drained();
        push(signal_record(c, moved, 2, 14'h3400 + 14'(w), 1'b0));
        push(packet_record(c, moved + 24'd1));
        push(packet_record(c, moved));
        push(signal_record(other, b + 24'd100, 1, 14'h3410 + 14'(w), 1'b0));
        push(packet_record(other, b + 24'd100));
        wait_input_drained();
        read_entry_check(c, conn_way[h], 1'b1);
        read_entry_check(other, conn_way[k], 1'b1);
      end
    end
  endtask

  // Every record completes a range while cpl_ready is low: exactly as many are taken as there
  // are credits, and the rest after cpl_ready rises. Latencies are not checked from here on.
  task automatic credit_cases();
    bit [23:0] b = 24'h006000;
    for (int w = 0; w < WAYS; w++)
      fresh(hazard_conn[w], b);
    wait_outputs_drained();
    @(negedge clk);
    cpl_ready_percent = 0;
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WAYS; w++) begin
        bit [15:0] c = conn_id[hazard_conn[w]];
        push(signal_record(c, b + 24'(i), 1, 14'h3200 + 14'(i * WAYS + w), 1'b0));
        push(packet_record(c, b + 24'(i)));
      end
    end
    wait_cycles(200);
    if (expected_completions.size() != CREDITS)
      fail($sformatf("%0d completions outstanding with cpl_ready low, expected %0d",
                     expected_completions.size(), CREDITS));
    if (in_ready !== 1'b0)
      fail("in_ready high with every credit held");
    @(negedge clk);
    cpl_ready_percent = 100;
    wait_outputs_drained();
  endtask

  // window rules

  task automatic run_window();
    int window_conn [WAYS];
    for (int w = 0; w < WAYS; w++)
      window_conn[w] = add_connection(16'h2222 + 16'(w * 16'h0417), w, 24'h0);
    for (int w = 0; w < WAYS; w++)
      filler_conn[w] = add_connection(16'h6B6B + 16'(w * 16'h0213), w, 24'h000100);
    install_connections(filler_conn[0], WAYS, 24'h000100);

    // the same cases in every slice
    for (int w = 0; w < WAYS; w++)
      window_cases(window_conn[w]);

    // a packet at the old base + 256, inside the new window, 1 to 13 records behind the signal
    // that moved the base, while the admission still holds the old base
    for (int w = 0; w < WAYS; w++)
      for (int filler_kind = 0; filler_kind <= 4; filler_kind += 4)
        for (int d = 1; d <= 13; d++)
          round_trip(window_conn[w], 1, filler_kind, d, 24'hFFFFF8 + 24'(d),
                     14'h2500 + 14'(filler_kind * 8 + 2 * d));
  endtask

  task automatic window_cases(int h);
    bit [15:0] c = conn_id[h];
    bit [23:0] b;
    int order [16];

    // edges of the window, with a settled base
    b = 24'hFFFF80;
    fresh(h, b);
    wait_cycles(30);
    push(packet_record(c, b - 24'd1));
    push(packet_record(c, b));
    push(packet_record(c, b + 24'd255));
    push(packet_record(c, b + 24'd256));
    push(packet_record(c, b + 24'h7FFFFF));
    push(packet_record(c, b + 24'h800000));
    push(packet_record(c, b + 24'h800001));
    push(signal_record(c, b + 24'd1, 256, 14'h1001, 1'b0));
    push(signal_record(c, b - 24'd1, 1, 14'h1002, 1'b0));
    push(signal_record(c, b + 24'h7FFFFF, 1, 14'h1003, 1'b0));
    push(signal_record(c, b + 24'h800000, 1, 14'h1004, 1'b0));
    push(signal_record(c, b + 24'd255, 1, 14'h1005, 1'b0));
    push(signal_record(c, b + 24'd1, 254, 14'h1006, 1'b0));
    push(signal_record(c, b, 1, 14'h1007, 1'b0));
    push(packet_record(c, b + 24'd254));
    push(packet_record(c, b + 24'd256));
    push(packet_record(c, b));
    push(unmapped_record_near(c));

    // a range across the PSN wrap, in shuffled order
    b = 24'hFFFFF8;
    fresh(h, b);
    for (int i = 0; i < 16; i++)
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      int j = below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 8; i++)
      push(packet_record(c, b + 24'(order[i])));
    push(signal_record(c, b, 16, 14'h1101, 1'b0));
    for (int i = 8; i < 16; i++)
      push(packet_record(c, b + 24'(order[i])));
    push(signal_record(c, b + 24'd16, 250, 14'h1102, 1'b0));
    push(packet_record(c, b + 24'd16));

    // every slot taken
    b = 24'h000300;
    fresh(h, b);
    for (int i = 0; i < SLOTS; i++)
      push(signal_record(c, b + 24'(8 * i), 8, 14'h1200 + 14'(i), 1'b0));
    push(signal_record(c, b + 24'd40, 1, 14'h1210, 1'b0));
    for (int i = 0; i < 8; i++)
      push(packet_record(c, b + 24'(i)));
    push(signal_record(c, b + 24'd40, 1, 14'h1211, 1'b0));
    push(packet_record(c, b + 24'd40));

    // overlaps with pending and done ranges
    b = 24'h000400;
    fresh(h, b);
    push(signal_record(c, b + 24'd10, 10, 14'h1301, 1'b0));
    push(signal_record(c, b + 24'd19, 1, 14'h1302, 1'b0));
    push(signal_record(c, b + 24'd20, 1, 14'h1303, 1'b0));
    push(packet_record(c, b + 24'd20));
    push(signal_record(c, b + 24'd20, 1, 14'h1304, 1'b0));
    push(signal_record(c, b + 24'd5, 6, 14'h1305, 1'b0));
    push(signal_record(c, b + 24'd5, 5, 14'h1306, 1'b0));
    push(signal_record(c, b + 24'd21, 235, 14'h1307, 1'b0));
    push(signal_record(c, b + 24'd21, 236, 14'h1308, 1'b0));

    // quiet ranges retire packets without a completion
    b = 24'h000500;
    fresh(h, b);
    for (int i = 0; i < 10; i++)
      push(packet_record(c, b + 24'(i)));
    push(signal_record(c, b, 10, 14'h1401, 1'b1));
    push(signal_record(c, b + 24'd10, 5, 14'h1402, 1'b1));
    push(packet_record(c, b + 24'd12));
    push(signal_record(c, b + 24'd15, 2, 14'h1403, 1'b0));
    push(packet_record(c, b + 24'd15));
    push(packet_record(c, b + 24'd16));
    for (int i = 10; i < 15; i++)
      push(packet_record(c, b + 24'(i)));

    // gaps: done ranges wait for the base, then retire in one decision
    b = 24'h000600;
    fresh(h, b);
    for (int r = 1; r < SLOTS; r++) begin
      push(signal_record(c, b + 24'(5 * r + 5), 5, 14'h1500 + 14'(r), 1'b0));
      for (int i = 0; i < 5; i++)
        push(packet_record(c, b + 24'(5 * r + 5 + i)));
    end
    push(packet_record(c, b + 24'd12));
    push(signal_record(c, b + 24'd40, 1, 14'h1510, 1'b0));
    for (int i = 0; i < 10; i++)
      push(packet_record(c, b + 24'(i)));
    push(signal_record(c, b, 10, 14'h1511, 1'b0));
    push(signal_record(c, b + 24'd25, 1, 14'h1512, 1'b0));
    push(packet_record(c, b + 24'd25));

    // late duplicates inside a done range, then reuse of their positions
    b = 24'h000700;
    fresh(h, b);
    push(signal_record(c, b + 24'd50, 4, 14'h1601, 1'b0));
    for (int i = 0; i < 4; i++)
      push(packet_record(c, b + 24'd50 + 24'(i)));
    push(packet_record(c, b + 24'd51));
    push(packet_record(c, b + 24'd53));
    for (int i = 0; i < 50; i++)
      push(packet_record(c, b + 24'(i)));
    push(signal_record(c, b, 50, 14'h1602, 1'b1));
    push(packet_record(c, b + 24'd51));
    push(signal_record(c, b + 24'd307, 1, 14'h1603, 1'b0));
    push(packet_record(c, b + 24'd306));
    push(packet_record(c, b + 24'd307));

    // the whole window as one range
    b = 24'hFFFF00;
    fresh(h, b);
    push(signal_record(c, b, 256, 14'h1701, 1'b0));
    for (int i = 255; i >= 0; i--)
      push(packet_record(c, b + 24'(i)));
    push(packet_record(c, b + 24'd255));
    push(signal_record(c, b + 24'd256, 256, 14'h1702, 1'b1));
    for (int i = 0; i < 256; i++)
      push(packet_record(c, b + 24'd256 + 24'(i)));
    push(signal_record(c, b + 24'd512, 1, 14'h1703, 1'b0));
    push(packet_record(c, b + 24'd512));

    // positions of a retired range taken again, right behind it or after a pause
    for (int variant = 0; variant < 8; variant++) begin
      bit quiet = variant % 4 >= 2;
      bit at_allocation = variant % 2 != 0;
      b = 24'h000800 + 24'(variant * 3);
      fresh(h, b);
      if (at_allocation) begin
        for (int i = 0; i < 8; i++)
          push(packet_record(c, b + 24'(i)));
        push(signal_record(c, b, 8, 14'h1900 + 14'(variant), quiet));
      end else begin
        push(signal_record(c, b, 8, 14'h1900 + 14'(variant), quiet));
        for (int i = 0; i < 8; i++)
          push(packet_record(c, b + 24'(i)));
      end
      if (variant >= 4) begin
        wait_input_drained();
        wait_cycles(20);
      end
      push(signal_record(c, b + 24'd256, 8, 14'h1940 + 14'(variant), 1'b0));
      for (int i = 0; i < 8; i++)
        push(packet_record(c, b + 24'd256 + 24'(i)));
    end

    // records of unknown connections, one sharing the set of an installed one
    for (int i = 0; i < 8; i++) begin
      push(unmapped_record_near(c));
      push(packet_record(c ^ 16'h0081, base_of(c)));
      push(signal_record(c ^ 16'h0081, base_of(c), 1, 14'h1800, 1'b0));
    end
    wait_input_drained();
  endtask

  function automatic bit [71:0] unmapped_record_near(bit [15:0] conn);
    bit [15:0] other = conn ^ 16'h0102;
    while (lookup(other) >= 0)
      other = other + 16'h0081;
    return packet_record(other, 24'h000010);
  endfunction

  // completion backpressure and credits

  task automatic run_backpressure();
    int taken_before;
    create_connections(12, 16'h0707, 24'h000000);

    // every record completes a range while cpl_ready is low
    for (int i = 0; i < 12; i++)
      for (int k = 0; k < 3; k++) begin
        open_range(i, 1, 1'b0);
        push(range_signal(i, k));
      end
    wait_outputs_drained();
    @(negedge clk);
    cpl_ready_percent = 0;
    wait_cycles(30);
    taken_before = accepted_total;
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 12; i++)
        push(range_packet(i, k, 0));
    wait_cycles(150);
    if (accepted_total - taken_before != CREDITS)
      fail($sformatf("%0d completing records taken with cpl_ready low, expected %0d",
                     accepted_total - taken_before, CREDITS));
    if (in_ready !== 1'b0)
      fail("in_ready high with every credit held");
    @(negedge clk);
    cpl_ready_percent = 100;
    wait_outputs_drained();
    for (int i = 0; i < 12; i++)
      retire_ranges(i);

    // records without a completion keep their pace with cpl_ready low
    @(negedge clk);
    cpl_ready_percent = 0;
    wait_cycles(20);
    taken_before = accepted_total;
    for (int n = 0; n < 200; n++) begin
      int i = n % 12;
      case (n % 4)
        0: push(packet_record(conn_id[i], gen_base[i] - 24'd5));
        1: push(packet_record(conn_id[i], gen_base[i] + 24'd300));
        2: push(packet_record(unmapped_conn(), 24'd7));
        default: push(packet_record(conn_id[i], gen_base[i] + 24'd200 + 24'(n % 50)));
      endcase
    end
    wait_cycles(230);
    if (accepted_total - taken_before != 200)
      fail($sformatf("%0d of 200 records without a completion taken with cpl_ready low",
                     accepted_total - taken_before));
    @(negedge clk);
    cpl_ready_percent = 100;
    wait_outputs_drained();

    // long stops and random pauses of the completion bus under traffic
    for (int i = 0; i < 12; i++) begin
      install_entry(conn_id[i], 1'b1, 24'h000000, conn_way[i]);
      generator_reset(i, 24'h000000);
    end
    gen_max_length = 4;
    start_traffic(0, 12);
    wait_cycles(200);
    cpl_ready_percent = 0;
    wait_cycles(600);
    cpl_ready_percent = 100;
    wait_cycles(300);
    cpl_ready_percent = 0;
    wait_cycles(100);
    foreach (order_percent[n]) begin
      cpl_ready_percent = order_percent[n];
      wait_cycles(500);
    end
    cpl_ready_percent = 100;
    traffic_on = 1'b0;
    wait_input_drained();
  endtask

  // installs and reads during traffic

  task automatic run_installs();
    bit [31:0] rdata;
    bit completed;
    int extra;
    int moved;
    create_connections(16, 16'h0909, 24'h000000);
    start_traffic(0, 16);
    unmapped_percent = 3;
    wait_cycles(300);

    // new connections
    for (int i = 0; i < 4; i++) begin
      extra = add_connection(16'hA000 + 16'(i * 16'h0123), i, 24'h0);
      conn_active[extra] = 1'b0;
      install_entry(conn_id[extra], 1'b1, 24'h123400 + 24'(i), conn_way[extra]);
      generator_reset(extra, 24'h123400 + 24'(i));
      traffic_count = extra + 1;
      conn_active[extra] = 1'b1;
      read_entry_check(conn_id[extra], conn_way[extra], 1'b0);
      wait_cycles(150);
    end

    // map and base reads during traffic
    for (int i = 0; i < 8; i++) begin
      read_entry_check(conn_id[i], conn_way[i], i % 2 != 0);
      wait_cycles(20);
    end

    // reinstall of a live connection, removal, replacement in the same entry
    reinstall_live(1, conn_id[1], 1'b1, 24'h00F000);
    wait_cycles(200);
    reinstall_live(2, conn_id[2], 1'b0, 24'h000000);
    moved = 3;
    reinstall_live(moved, conn_id[moved] ^ 16'h0081, 1'b1, 24'h555500);
    wait_cycles(100);
    push(packet_record(conn_id[2], 24'h000001));
    push(packet_record(conn_id[moved] ^ 16'h0081, 24'h555501));
    read_entry_check(conn_id[2], conn_way[2], 1'b0);
    read_entry_check(conn_id[moved], conn_way[moved], 1'b0);
    read_entry_check(conn_id[moved], conn_way[moved], 1'b1);
    wait_cycles(300);

    // register map details
    reg_read_check(ADDR_ID, ID_VALUE, "ID");
    reg_read_check(ADDR_STATUS, 32'h1, "STATUS");
    reg_write_word(ADDR_INSTALL_CONN, 32'h0001_BEEF);
    reg_write_word(ADDR_INSTALL_BASE, 32'hFF65_4321);
    staged_known = 1'b0;
    reg_read_check(ADDR_INSTALL_CONN, 32'h0001_BEEF, "INSTALL_CONN");
    reg_read_check(ADDR_INSTALL_BASE, 32'h0065_4321, "INSTALL_BASE");
    reg_read_check(ADDR_INSTALL, 32'h0, "INSTALL");
    reg_write_word(ADDR_ID, 32'h0);
    reg_read_check(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (unknown_addresses[n])
      reg_read_check(unknown_addresses[n], 32'h0, $sformatf("unknown address 0x%04h", unknown_addresses[n]));
    reg_write_word(16'h3000, 32'hFFFF_FFFF);
    read_entry_check(16'h0000 ^ 16'h7F7F, 3, 1'b0);

    // counters clear on a write, with the ingress quiet
    traffic_on = 1'b0;
    wait_outputs_drained();
    check_counters();
    for (int n = 0; n < 7; n++) begin
      reg_write_word(ADDR_COUNTERS + 16'(n), 32'(random32()));
      counters[n] = '0;
    end
    check_counters();
    traffic_on = 1'b1;
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_input_drained();
    access(1'b0, ADDR_STATUS, '0, rdata, completed);
  endtask

  // resets of each domain alone

  task automatic interrupted_access(int phase, bit core);
    bit [31:0] rdata;
    bit completed;
    fork
      begin
        access(1'b0, ADDR_ID, '0, rdata, completed);
        if (completed && rdata !== ID_VALUE)
          fail($sformatf("ID read across a %s reset returned 0x%08h", core ? "core" : "register", rdata));
        if (core && !completed)
          fail("ID read held across a core reset never completed");
      end
      begin
        case (phase)
          0: begin
            @(posedge reg_clk);
            @(posedge reg_clk);
            #(reg_period_ns * 0.4);
          end
          1: begin
            wait (reg_ack === 1'b1);
            #(reg_period_ns * 0.5);
          end
          default: begin
            wait (reg_ack === 1'b1);
            wait (reg_req === 1'b0);
            #(reg_period_ns * 0.2);
          end
        endcase
        if (core) begin
          core_reset_assert();
          wait_cycles(3 + phase);
          #(period_ns * 0.3);
          core_reset_release();
        end else begin
          register_reset_assert();
          repeat (2 + phase) @(posedge reg_clk);
          #(reg_period_ns * 0.3 * (phase + 1));
          register_reset_release();
        end
      end
    join
  endtask

  task automatic restore_connections(int count);
    wait_cycles(140);
    for (int i = 0; i < count; i++) begin
      install_entry(conn_id[i], 1'b1, 24'h000000, conn_way[i]);
      generator_reset(i, 24'h000000);
    end
  endtask

  task automatic run_resets();
    bit [31:0] rdata;
    bit completed;
    real phases [3] = '{0.1, 0.5, 0.9};
    int lengths [3] = '{1, 3, 10};
    int stalls;

    create_connections(8, 16'h3101, 24'h000000);
    reg_write_word(ADDR_INSTALL_BASE, 32'h00AB_CDEF);
    staged_known = 1'b0;
    start_traffic(0, 8);
    wait_cycles(200);
    stalls = stall_count;

    // register reset alone, after odd and even numbers of accesses and inside a handshake
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n <= k % 2; n++)
        reg_read_check(n % 2 != 0 ? ADDR_INSTALL_BASE : ADDR_ID, n % 2 != 0 ? 32'h00AB_CDEF : ID_VALUE, "register before reset");
      if (k < 3) begin
        interrupted_access(k, 1'b0);
      end else begin
        @(posedge reg_clk);
        #(reg_period_ns * 0.2 * (k - 2));
        register_reset_assert();
        repeat (k - 1) @(posedge reg_clk);
        #(reg_period_ns * 0.7);
        register_reset_release();
      end
      // an access in the first cycle after the reset ends
      reg_read_check(ADDR_INSTALL_BASE, 32'h00AB_CDEF, "INSTALL_BASE after a register reset");
      reg_read_check(ADDR_ID, ID_VALUE, "ID after a register reset");
      wait_cycles(50);
    end
    if (stall_count != stalls)
      fail($sformatf("register resets and reads stalled the ingress for %0d cycles", stall_count - stalls));

    // core reset alone, in mid-traffic, at several phases of the clock
    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n <= k % 2; n++)
        reg_read_check(n % 2 != 0 ? ADDR_ID : ADDR_STATUS, n % 2 != 0 ? ID_VALUE : 32'h1, "register before a core reset");
      wait_cycles(100 + 7 * k);
      @(posedge clk);
      #(period_ns * phases[k]);
      traffic_on = 1'b0;
      flush_input = 1'b1;
      core_reset_assert();
      push(packet_record(conn_id[k], 24'h000001));
      push(signal_record(conn_id[k], 24'h000001, 1, 14'h2000, 1'b0));
      wait_cycles(lengths[k]);
      #(period_ns * phases[2 - k]);
      fork
        core_reset_release();
        if (k != 1)
          reg_read_check(ADDR_STATUS, 32'h1, "STATUS in the first cycle after a core reset");
      join
      if (k == 1)
        reg_read_check(ADDR_ID, ID_VALUE, "ID after a core reset");
      restore_connections(8);
      start_traffic(0, 8);
      wait_cycles(150);
    end

    // core reset inside a register handshake, the acknowledge held high included
    for (int phase = 0; phase < 3; phase++) begin
      hold_after_ack = phase == 1 ? 4 : 0;
      traffic_on = 1'b0;
      flush_input = 1'b1;
      interrupted_access(phase, 1'b1);
      hold_after_ack = 0;
      reg_read_check(ADDR_ID, ID_VALUE, "ID in the first cycle after a core reset");
      reg_read_check(ADDR_STATUS, 32'h1, "STATUS after a core reset");
      restore_connections(phase == 2 ? 8 : 2);
      start_traffic(0, phase == 2 ? 8 : 2);
      wait_cycles(200);
    end

    // both resets, one after the other, odd and even access counts
    reg_read_check(ADDR_ID, ID_VALUE, "ID");
    traffic_on = 1'b0;
    wait_input_drained();
    wait_outputs_drained();
    access(1'b0, ADDR_STATUS, '0, rdata, completed);
  endtask

  // register resets against single accesses, in mid-traffic

  typedef enum int {CUT_BASE_WRITE, CUT_COUNTER_CLEAR, CUT_MAP_READ} cut_kind_t;
  typedef enum int {CUT_BEFORE_TAKEN, CUT_UNSEEN, CUT_ACKNOWLEDGED, CUT_STARTED, CUT_OPEN} cut_phase_t;

  int expected_holds = 0;

  function automatic bit [31:0] map_word(int index);
    int set_index = int'(fold(conn_id[index]));
    return {map_valid[conn_way[index]][set_index], 15'b0, map_conn[conn_way[index]][set_index]};
  endfunction

  function automatic bit [15:0] map_address(int index);
    return ADDR_MAP + 16'(int'(fold(conn_id[index])) * 4 + conn_way[index]);
  endfunction

  // The request is raised at a falling edge of reg_clk, with the register side idle, so the next
  // rising edge takes it. The reset comes cut_ns after that edge, or cut_ns after in_ready rises
  // at the end of a command. A read of the outcome is raised in the first reg_clk cycle after the
  // release, and every cut ends with the old access performed at most once, the read performed
  // exactly once and answered with its own data.
  task automatic cut_access(cut_kind_t kind, real cut_ns, bit after_hold, real width_ns);
    bit [31:0] old_rdata;
    bit        old_completed;
    bit [31:0] new_rdata;
    bit        new_completed;
    bit [15:0] old_addr;
    bit [31:0] old_wdata = '0;
    bit [15:0] new_addr;
    bit [31:0] unchanged = '0;
    bit [31:0] changed = '0;
    int        holds;
    int        stalls;
    int        taken;
    int        rises;
    int        performed;
    real       taken_ns;
    real       seen_ns;
    real       cut_at_ns;
    cut_phase_t phase;
    string     what;

    case (kind)
      CUT_BASE_WRITE: begin
        old_wdata = {8'(random32()), 24'(random32())};
        if (old_wdata[23:0] == install_base_held)
          old_wdata[0] = ~old_wdata[0];
        old_addr = ADDR_INSTALL_BASE;
        new_addr = ADDR_INSTALL_BASE;
        unchanged = {8'b0, install_base_held};
        changed = {8'b0, old_wdata[23:0]};
        what = "INSTALL_BASE write";
      end
      CUT_COUNTER_CLEAR: begin
        push(packet_record(unmapped_conn(), 24'(random32())));
        wait_cycles(40);
        old_wdata = random32();
        old_addr = ADDR_COUNTERS + 16'(UNMAPPED);
        new_addr = old_addr;
        unchanged = counters[UNMAPPED];
        what = "UNMAPPED clear";
      end
      default: begin
        old_addr = map_address(0);
        new_addr = map_address(1);
        what = "MAP read";
      end
    endcase
    if (after_hold)
      what = $sformatf("%s cut %0.2f ns after the end of its ingress hold, reset %0.1f ns", what, cut_ns, width_ns);
    else
      what = $sformatf("%s cut %0.2f ns after the taking edge, reset %0.1f ns", what, cut_ns, width_ns);

    repeat (6) @(negedge reg_clk);
    holds = ingress_holds;
    stalls = stall_count;
    taken = accepted_total;
    rises = ack_rises;
    fork
      access(kind != CUT_MAP_READ, old_addr, old_wdata, old_rdata, old_completed);
      begin
        @(negedge reg_clk);
        taken_ns = $realtime + reg_period_ns / 2.0;
        seen_ns = clk_rise_ns;
        while (seen_ns <= taken_ns)
          seen_ns += period_ns;
        if (after_hold) begin
          wait (ingress_holds != holds);
          @(posedge clk);
          wait (in_ready === 1'b1);
          #(cut_ns);
        end else begin
          #(reg_period_ns / 2.0 + cut_ns);
        end
        cut_at_ns = $realtime;
        if (reg_ack === 1'b1 || ack_rises != rises)
          phase = CUT_ACKNOWLEDGED;
        else if (ingress_holds != holds)
          phase = CUT_STARTED;
        else if (cut_at_ns < taken_ns)
          phase = CUT_BEFORE_TAKEN;
        else if (cut_at_ns < seen_ns)
          phase = CUT_UNSEEN;
        else
          phase = CUT_OPEN;
        register_reset_assert();
        #(width_ns);
        register_reset_release();
        access(1'b0, new_addr, '0, new_rdata, new_completed);
      end
    join

    if (!new_completed) begin
      fail($sformatf("%s: the read raised after the release was not completed", what));
      return;
    end
    case (kind)
      CUT_MAP_READ: begin
        performed = ingress_holds - holds - 1;
        if (new_rdata !== map_word(1))
          fail($sformatf("%s: the read after the release returned 0x%08h, its own entry holds 0x%08h",
                         what, new_rdata, map_word(1)));
        if (old_completed && old_rdata !== map_word(0))
          fail($sformatf("%s: the acknowledged read returned 0x%08h, expected 0x%08h", what, old_rdata, map_word(0)));
        if (performed < 0 || performed > 1)
          fail($sformatf("%s: %0d ingress holds for the cut read and the read after it, expected 1 or 2",
                         what, ingress_holds - holds));
        expected_holds += 1 + (performed > 0 ? performed : 0);
      end
      default: begin
        if (new_rdata === changed) begin
          performed = 1;
        end else if (new_rdata === unchanged) begin
          performed = 0;
        end else begin
          performed = -1;
          fail($sformatf("%s: the read after the release returned 0x%08h, expected 0x%08h if performed or 0x%08h if not",
                         what, new_rdata, changed, unchanged));
        end
        if (ingress_holds != holds || stall_count != stalls)
          fail($sformatf("%s: the ingress was held for %0d cycles", what, stall_count - stalls));
      end
    endcase
    if (phase == CUT_BEFORE_TAKEN && performed > 0)
      fail($sformatf("%s: performed although the reset came %0.3f ns before the edge that took it",
                     what, taken_ns - cut_at_ns));
    if (phase == CUT_UNSEEN && performed > 0)
      fail($sformatf("%s: performed although the reset came %0.3f ns after the edge that took it, before the core could see it",
                     what, cut_at_ns - taken_ns));
    if (phase == CUT_STARTED && performed == 0)
      fail($sformatf("%s: not performed although the core had started it", what));
    if (phase == CUT_ACKNOWLEDGED && performed == 0)
      fail($sformatf("%s: not performed although it was acknowledged", what));
    if (accepted_total == taken)
      fail($sformatf("%s: no record taken during the cut", what));
    if (kind == CUT_BASE_WRITE && performed > 0)
      install_base_held = changed[23:0];
    if (kind == CUT_COUNTER_CLEAR && performed > 0)
      counters[UNMAPPED] = '0;
  endtask

  // an install cut by a register reset some cycles after its ingress hold began, followed by a
  // read of its entry in the first reg_clk cycle after the release
  task automatic cut_install(int index, int delay, real width_ns);
    bit [31:0] old_rdata;
    bit        old_completed;
    bit [31:0] new_rdata;
    bit        new_completed;
    bit [23:0] base_psn = 24'(random32()) & 24'h7F_FFF0;
    bit [15:0] conn = conn_id[index];
    int        holds;
    string     what = $sformatf("install of conn 0x%04h cut %0d cycles into its hold, reset %0.1f ns",
                                conn, delay, width_ns);

    conn_active[index] = 1'b0;
    wait_cycles(4);
    reg_write_word(ADDR_INSTALL_CONN, {15'b0, 1'b1, conn});
    reg_write_word(ADDR_INSTALL_BASE, {8'b0, base_psn});
    install_base_held = base_psn;
    staged_known = 1'b0;
    repeat (6) @(negedge reg_clk);
    holds = ingress_holds;
    command_conn = conn;
    command_valid = 1'b1;
    command_base = base_psn;
    command_way = conn_way[index];
    command_taken = 1'b0;
    command_pending = COMMAND_INSTALL;
    fork
      access(1'b1, ADDR_INSTALL, 32'(conn_way[index]), old_rdata, old_completed);
      begin
        wait (command_taken);
        wait_cycles(delay);
        #(period_ns * 0.37);
        register_reset_assert();
        #(width_ns);
        register_reset_release();
        access(1'b0, map_address(index), '0, new_rdata, new_completed);
      end
    join
    command_pending = COMMAND_NONE;

    if (old_completed)
      fail($sformatf("%s: the install was acknowledged across the reset", what));
    if (!new_completed)
      fail($sformatf("%s: the read raised after the release was not completed", what));
    else if (new_rdata !== {1'b1, 15'b0, conn})
      fail($sformatf("%s: the entry reads 0x%08h after the release, expected 0x%08h", what, new_rdata, {1'b1, 15'b0, conn}));
    if (ingress_holds - holds != 2)
      fail($sformatf("%s: %0d ingress holds for the install and the read, expected 2", what, ingress_holds - holds));
    expected_holds += 2;
    generator_reset(index, base_psn);
    conn_active[index] = 1'b1;
  endtask

  task automatic run_register_resets();
    real early_cuts [14] = '{-1.5, 0.05, 0.6, 1.6, 2.6, 3.6, 5.1, 7.6, 11.6, 15.6, 19.6, 23.6, 27.6, 31.6};
    real command_cuts [14] = '{-1.5, 0.05, 0.6, 2.6, 5.1, 8.1, 12.1, 20.1, 30.1, 40.1, 50.1, 60.1, 70.1, 80.1};
    real late_cuts [10] = '{0.2, 1.2, 2.2, 3.2, 4.2, 6.2, 9.2, 13.2, 18.2, 24.2};
    real widths [2] = '{0.8, 2.3 * reg_period_ns};
    int  delays [3] = '{3, 20, 42};
    real install_widths [3] = '{0.8, 2.3 * reg_period_ns, 9.0 * reg_period_ns};
    int  holds;
    int  stalls;

    create_connections(8, 16'h4C21, 24'h000000);
    start_traffic(0, 8);
    wait_cycles(200);
    reg_write_word(ADDR_INSTALL_BASE, 32'h0012_3456);
    install_base_held = 24'h12_3456;
    staged_known = 1'b0;
    holds = ingress_holds;
    stalls = stall_count;

    // writes cut before they are taken, before the core can see them, and later
    foreach (early_cuts[n])
      foreach (widths[w]) begin
        cut_access(CUT_BASE_WRITE, early_cuts[n], 1'b0, widths[w]);
        cut_access(CUT_COUNTER_CLEAR, early_cuts[n], 1'b0, widths[w]);
      end
    if (ingress_holds != holds || stall_count != stalls)
      fail($sformatf("cut register writes held the ingress for %0d cycles", stall_count - stalls));

    // map reads cut while the command runs, and around its end, where the core's done can
    // still be high at the release; the acknowledge is held for some of them
    foreach (command_cuts[n])
      foreach (widths[w])
        cut_access(CUT_MAP_READ, command_cuts[n], 1'b0, widths[w]);
    foreach (late_cuts[n])
      foreach (widths[w]) begin
        hold_after_ack = w == 1 ? 3 : 0;
        cut_access(CUT_MAP_READ, late_cuts[n], 1'b1, widths[w]);
      end
    hold_after_ack = 0;

    // installs cut in the drain, at the clear record and in the settling, some beyond their end
    foreach (delays[d])
      foreach (install_widths[w])
        cut_install((d * 3 + w) % conn_count, delays[d], install_widths[w]);
    wait_cycles(300);

    // the map and the held base are what the performed accesses left
    for (int i = 0; i < conn_count; i++)
      read_entry_check(conn_id[i], conn_way[i], 1'b0);
    expected_holds += conn_count;
    reg_read_check(ADDR_INSTALL_BASE, {8'b0, install_base_held}, "INSTALL_BASE after the cut accesses");
    if (ingress_holds - holds != expected_holds)
      fail($sformatf("%0d ingress holds during the cut accesses, %0d expected from the commands performed",
                     ingress_holds - holds, expected_holds));
    traffic_on = 1'b0;
    wait_input_drained();
  endtask

  // random mix

  task automatic run_random();
    int generators = 16;
    create_connections(16, 16'(random32()), 24'(random32()));
    noise_first = conn_count;
    create_connections(8, 16'(random32()), 24'(random32()));
    noise_count = 8;
    start_traffic(0, generators);
    for (int phase = 0; phase < 40; phase++) begin
      @(negedge clk);
      gen_max_length = 1 + below(chance(30) ? 100 : 40);
      traffic_count = chance(30) ? 1 + below(3) : generators;
      gen_fill_percent = chance(40) ? 50 : 0;
      gen_follow_percent = chance(40) ? 70 : 0;
      gen_duplicate_percent = below(20);
      gen_quiet_percent = below(15);
      noise_percent = below(30);
      unmapped_percent = below(5);
      valid_percent = chance(50) ? 100 : 20 + below(80);
      cpl_ready_percent = chance(40) ? 100 : below(101);
      wait_cycles(150 + below(350));
      if (phase % 3 == 2) begin
        int index = below(generators);
        cpl_ready_percent = 100;
        wait_cycles(40);
        case (below(3))
          0: reinstall_live(index, conn_id[index], 1'b1, 24'(random32()));
          1: read_entry_check(conn_id[index], conn_way[index], 1'b1);
          default: read_entry_check(conn_id[index], conn_way[index], 1'b0);
        endcase
      end
    end
    traffic_on = 1'b0;
    wait_input_drained();
  endtask

  initial begin : watchdog
    #2000000.0;
    fail("watchdog: the run did not end");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin : main
    #0.01;
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 32'h1;
    reset_all();
    for (int w = 0; w < WAYS; w++)
      for (int set_index = 0; set_index < SETS; set_index++)
        entry_taken[w][set_index] = 1'b0;
    for (int i = 0; i < MAX_CONNS; i++) begin
      conn_active[i] = 1'b0;
      gen_open[i] = 0;
      gen_retired[i] = 1'b0;
    end
    fork
      feeder();
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "hazards": run_hazards();
      "window": run_window();
      "backpressure": run_backpressure();
      "installs": run_installs();
      "resets": run_resets();
      "register_resets": run_register_resets();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
