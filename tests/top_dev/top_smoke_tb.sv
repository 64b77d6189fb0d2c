module top_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #4.0 reg_clk = ~reg_clk;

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
  logic [36:0] scan_out;

  sou_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (37'd0),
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

  int errors = 0;

  logic [71:0] send_queue [$];
  int          cycle = 0;
  int          accepted = 0;
  int          last_accept_cycle = 0;
  int          popped = 0;
  logic [31:0] completions [$];
  int          completion_cycles [$];
  int          ready_low_cycles = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // completions are taken at the rising edge, records are offered at the falling edge
  logic [27:0] progress [$];
  int          progress_cycles [$];
  int          accept_cycles [$];

  always @(posedge clk) begin
    if (prg_valid) begin
      progress.push_back(prg_data);
      progress_cycles.push_back(cycle);
    end
    if (cpl_valid && cpl_ready) begin
      completions.push_back(cpl_data);
      completion_cycles.push_back(cycle);
      popped++;
    end
  end

  always @(negedge clk) begin
    if (!in_ready)
      ready_low_cycles++;
    if (send_queue.size() != 0) begin
      in_valid = 1'b1;
      in_data = send_queue[0];
      if (in_ready) begin
        accepted++;
        last_accept_cycle = cycle;
        accept_cycles.push_back(cycle);
        void'(send_queue.pop_front());
      end
    end else begin
      in_valid = 1'b0;
    end
  end

  function automatic logic [71:0] packet(input logic [15:0] conn, input logic [23:0] psn);
    return {8'h00, 1'b0, 14'd0, 8'd0, 1'b0, psn, conn};
  endfunction

  function automatic logic [71:0] signal(input logic [15:0] conn, input logic [23:0] first,
                                         input logic [7:0] lenm1, input logic [13:0] tag);
    return {8'h00, 1'b0, tag, lenm1, 1'b1, first, conn};
  endfunction

  task automatic wait_sent();
    int wait_cycles = 0;
    while ((send_queue.size() != 0 || in_valid) && wait_cycles < 5000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (send_queue.size() != 0) begin
      $error("ingress stuck with %0d records", send_queue.size());
      errors++;
    end
  endtask

  // register port

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 400) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (!reg_ack) begin
      $error("no acknowledge for address %h", addr);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin
      $error("register %h reads %h, expected %h", addr, rdata, value);
      errors++;
    end
  endtask

  task automatic install(input logic [15:0] conn, input logic [23:0] base, input logic [1:0] way);
    logic [31:0] rdata;
    reg_access(1'b1, 16'h0002, {15'd0, 1'b1, conn}, rdata);
    reg_access(1'b1, 16'h0003, {8'd0, base}, rdata);
    reg_access(1'b1, 16'h0004, {30'd0, way}, rdata);
  endtask

  function automatic logic [6:0] fold(input logic [15:0] conn);
    return conn[6:0] ^ conn[13:7] ^ {5'd0, conn[15:14]};
  endfunction

  localparam logic [15:0] CONN = 16'h1234;
  localparam logic [23:0] BASE = 24'hABC100;
  localparam logic [1:0]  WAY = 2'd2;

  logic [31:0] rdata;
  int          status_polls;
  int          expected_records;
  int          latency;
  int          blocked;
  int          reset_accepted;

  initial begin
    #400000;
    $error("watchdog");
    $fatal(1, "BENCH FAIL");
  end

  initial begin
    #20.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the core is ready once every macro is cleared
    rdata = 32'd0;
    status_polls = 0;
    while (rdata[0] !== 1'b1 && status_polls < 100) begin
      reg_access(1'b0, 16'h0001, 32'd0, rdata);
      status_polls++;
    end
    reg_expect(16'h0000, 32'h534F_0001);

    // install one connection and read its map and base words back
    ready_low_cycles = 0;
    install(CONN, BASE, WAY);
    reg_expect(16'h0002, {15'd0, 1'b1, CONN});
    reg_expect(16'h0003, {8'd0, BASE});
    reg_expect(16'h1000 + {7'd0, fold(CONN), WAY}, {1'b1, 15'd0, CONN});
    reg_expect(16'h2000 + {7'd0, fold(CONN), WAY}, {8'd0, BASE});
    if (ready_low_cycles < 48) begin
      $error("in_ready low for only %0d cycles over the install and reads", ready_low_cycles);
      errors++;
    end

    // a signal and its four packets: one completion, 13 cycles after the last packet
    repeat (5) @(negedge clk);
    send_queue.push_back(signal(CONN, BASE, 8'd3, 14'h0155));
    send_queue.push_back(packet(CONN, BASE + 24'd2));
    send_queue.push_back(packet(CONN, BASE + 24'd0));
    send_queue.push_back(packet(CONN, BASE + 24'd3));
    send_queue.push_back(packet(CONN, BASE + 24'd1));
    wait_sent();
    repeat (30) @(negedge clk);
    if (completions.size() != 1) begin
      $error("%0d completions, expected 1", completions.size());
      errors++;
    end else begin
      latency = completion_cycles[0] - last_accept_cycle;
      $display("completion %h, latency %0d cycles", completions[0], latency);
      if (completions[0] != {2'b00, CONN, 14'h0155}) begin
        $error("completion %h, expected %h", completions[0], {2'b00, CONN, 14'h0155});
        errors++;
      end
      if (latency != 13) begin
        $error("latency %0d, expected 13", latency);
        errors++;
      end
    end
    // progress: the oldest pending range after each of the first four records, in cycle 14
    if (progress.size() != 4) begin
      $error("%0d progress words, expected 4", progress.size());
      errors++;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (progress[k] != {3'd0, 9'(4 - k), CONN}) begin
          $error("progress word %0d is %h, expected %h", k, progress[k], {3'd0, 9'(4 - k), CONN});
          errors++;
        end
        if (progress_cycles[k] - accept_cycles[accept_cycles.size() - 5 + k] != 14) begin
          $error("progress word %0d after %0d cycles, expected 14", k,
                 progress_cycles[k] - accept_cycles[accept_cycles.size() - 5 + k]);
          errors++;
        end
      end
    end
    completions.delete();
    completion_cycles.delete();

    // an unmapped record and a stale packet are dropped and counted
    send_queue.push_back(packet(16'h4321, 24'd5));
    send_queue.push_back(packet(CONN, BASE - 24'd5));
    wait_sent();
    repeat (30) @(negedge clk);
    reg_expect(16'h0010, 32'd1);
    reg_expect(16'h0011, 32'd1);
    reg_expect(16'h0015, 32'd1);
    reg_expect(16'h0016, 32'd7);

    // a counter write clears it
    reg_access(1'b1, 16'h0016, 32'hFFFF_FFFF, rdata);
    reg_expect(16'h0016, 32'd0);

    // cpl_ready low: credits stop the ingress with 24 completions held, none lost
    @(negedge clk);
    cpl_ready = 1'b0;
    for (int k = 0; k < 60; k++) begin
      send_queue.push_back(signal(CONN, BASE + 24'd4 + 24'(k), 8'd0, 14'(k)));
      send_queue.push_back(packet(CONN, BASE + 24'd4 + 24'(k)));
    end
    repeat (300) @(negedge clk);
    blocked = send_queue.size();
    $display("with cpl_ready low: %0d of 120 records still waiting", blocked);
    if (blocked == 0) begin
      $error("ingress never stopped with cpl_ready low");
      errors++;
    end
    if (cpl_valid !== 1'b1) begin
      $error("cpl_valid low with completions held");
      errors++;
    end
    @(negedge clk);
    cpl_ready = 1'b1;
    wait_sent();
    repeat (40) @(negedge clk);
    if (completions.size() != 60) begin
      $error("%0d completions after the stall, expected 60", completions.size());
      errors++;
    end
    for (int k = 0; k < completions.size(); k++) begin
      if (completions[k] != {2'b00, CONN, 14'(k)}) begin
        $error("completion %0d is %h", k, completions[k]);
        errors++;
      end
    end
    completions.delete();
    completion_cycles.delete();

    for (int c = 0; c < 7; c++) begin
      reg_access(1'b0, 16'h0010 + 16'(c), 32'd0, rdata);
      $display("counter %h: %0d", 16'h0010 + 16'(c), rdata);
    end

    // sustained: a signal and its completing packet in every pair of cycles keep in_ready high
    ready_low_cycles = 0;
    for (int k = 0; k < 100; k++) begin
      send_queue.push_back(signal(CONN, BASE + 24'd64 + 24'(k), 8'd0, 14'(k)));
      send_queue.push_back(packet(CONN, BASE + 24'd64 + 24'(k)));
    end
    wait_sent();
    repeat (20) @(negedge clk);
    if (ready_low_cycles != 0) begin
      $error("in_ready low for %0d cycles in the sustained run", ready_low_cycles);
      errors++;
    end
    if (completions.size() != 100) begin
      $error("%0d completions in the sustained run, expected 100", completions.size());
      errors++;
    end

    // core reset alone in mid-traffic: in_ready falls at once, the map is cleared, and the
    // records offered across the reset are taken once the core is ready and counted unmapped
    completions.delete();
    for (int k = 0; k < 50; k++)
      send_queue.push_back(packet(CONN, BASE + 24'd200 + 24'(k)));
    repeat (10) @(negedge clk);
    #0.25;
    rst_n = 1'b0;
    #0.05;
    if (in_ready !== 1'b0) begin
      $error("in_ready still high after rst_n fell");
      errors++;
    end
    reset_accepted = accepted;
    #6;
    rst_n = 1'b1;
    wait_sent();
    repeat (30) @(negedge clk);
    reg_expect(16'h0016, 32'(accepted - reset_accepted));
    reg_expect(16'h0010, 32'(accepted - reset_accepted));
    reg_expect(16'h1000 + {7'd0, fold(CONN), WAY}, 32'd0);
    if (completions.size() != 0) begin
      $error("%0d completions after the core reset", completions.size());
      errors++;
    end

    $display("top smoke: %0d records accepted, %0d completions popped, %0d errors", accepted, popped, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
