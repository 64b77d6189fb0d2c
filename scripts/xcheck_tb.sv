`timescale 1ns/1ps

module xcheck_tb;

  localparam int CLEAR_LIMIT = 1000;
  localparam int ACK_LIMIT = 200;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  wire  [36:0] scan_out;
  logic        in_valid = 1'b0;
  logic [71:0] in_data = '0;
  wire         in_ready;
  wire         cpl_valid;
  wire  [31:0] cpl_data;
  logic        cpl_ready = 1'b1;
  wire         prg_valid;
  wire  [27:0] prg_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  sou_top dut (.*);

  always #0.5 clk = ~clk;
  always #4 reg_clk = ~reg_clk;

  // control outputs are sampled on every edge of their own clock once
  // the resets have been released

  bit checking = 1'b0;
  int unknown = 0;
  int completions = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(in_ready)) begin
        unknown++;
        $error("in_ready is unknown at %0t", $time);
      end
      if ($isunknown(cpl_valid)) begin
        unknown++;
        $error("cpl_valid is unknown at %0t", $time);
      end
      if ($isunknown(prg_valid)) begin
        unknown++;
        $error("prg_valid is unknown at %0t", $time);
      end
      if (cpl_valid === 1'b1 && cpl_ready)
        completions++;
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown++;
      $error("reg_ack is unknown at %0t", $time);
    end
  end

  // register port, four-phase handshake driven on the falling edge
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (cycles == ACK_LIMIT)
      $error("no acknowledge for address %h", address);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  task automatic record(input bit signal, input bit [15:0] connection, input bit [23:0] psn,
                        input bit [7:0] length_minus_one, input bit [13:0] tag);
    @(negedge clk);
    in_data = '0;
    in_data[15:0] = connection;
    in_data[39:16] = psn;
    in_data[40] = signal;
    in_data[48:41] = length_minus_one;
    in_data[62:49] = tag;
    in_valid = 1'b1;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    int cycles;

    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // the macros are cleared before the ingress opens
    cycles = 0;
    while (in_ready !== 1'b1 && cycles < CLEAR_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == CLEAR_LIMIT)
      $error("in_ready stays low %0d cycles after reset", CLEAR_LIMIT);

    // one connection, one signal and its two packets
    access(1'b0, 16'h0000, 32'h0);
    access(1'b1, 16'h0002, 32'h0001_0005);
    access(1'b1, 16'h0003, 32'h0000_0000);
    access(1'b1, 16'h0004, 32'h0000_0000);
    record(1'b1, 16'd5, 24'd0, 8'd1, 14'd7);
    record(1'b0, 16'd5, 24'd0, 8'd0, 14'd0);
    record(1'b0, 16'd5, 24'd1, 8'd0, 14'd0);
    repeat (100) @(posedge clk);

    $display("XCHECK %0d unknown control outputs, %0d completions", unknown, completions);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
