module bridge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // reg_clk drifts against clk so that the crossings see every phase
  always #0.5 clk = ~clk;
  always #4.0173 reg_clk = ~reg_clk;

  logic rst_sync_n;
  logic reg_rst_sync_n;

  sou_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  sou_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (reg_rst_sync_n)
  );

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_done;
  logic        core_ready;
  logic [31:0] core_rdata;
  logic        adm_ready;

  logic        acc_start;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  sou_top_bridge_reg u_bridge_reg (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_done      (core_done),
    .core_ready     (core_ready),
    .core_rdata     (core_rdata)
  );

  sou_top_bridge_core u_bridge_core (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_done  (core_done),
    .core_ready (core_ready),
    .core_rdata (core_rdata),
    .adm_ready  (adm_ready),
    .acc_start  (acc_start),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  // core stand-in: ready 128 cycles after reset, accesses take access_cycles

  int          access_cycles = 2;
  int          ready_count;
  int          busy_count;
  logic        busy;
  logic [15:0] busy_addr;
  int          performed [int];
  int          sequence_number = 0;

  always @(posedge clk) begin
    acc_done <= 1'b0;
    if (!rst_sync_n) begin
      ready_count <= 0;
      adm_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (ready_count < 128)
        ready_count <= ready_count + 1;
      adm_ready <= ready_count >= 128;
      if (acc_start) begin
        if (busy)
          $error("access started while the last one runs");
        busy <= 1'b1;
        busy_addr <= acc_addr;
        busy_count <= access_cycles;
      end else if (busy) begin
        if (busy_count <= 1) begin
          busy <= 1'b0;
          acc_done <= 1'b1;
          acc_rdata <= {busy_addr, 16'(sequence_number)};
          sequence_number <= sequence_number + 1;
          performed[int'(busy_addr)] = performed.exists(int'(busy_addr)) ? performed[int'(busy_addr)] + 1 : 1;
        end
        busy_count <= busy_count - 1;
      end
    end
  end

  // checks at every edge of either clock

  int errors = 0;
  int acks = 0;

  always @(posedge clk or posedge reg_clk or negedge reg_rst_n) begin
    #0.01;
    if (reg_ack && !reg_rst_n) begin
      $error("reg_ack high while reg_rst_n is asserted");
      errors++;
    end
  end

  always @(posedge reg_clk) begin
    logic request;
    logic ack_before;
    request = reg_req;
    ack_before = reg_ack;
    #0.01;
    if (reg_ack && !ack_before && !request) begin
      $error("reg_ack rose without a request");
      errors++;
    end
  end

  // host side of the four-phase handshake

  task automatic access(input logic [15:0] addr, output bit acked);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    wait_cycles = 0;
    acked = 1'b0;
    while (!reg_ack && wait_cycles < 200) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (!reg_ack) begin
      $error("no acknowledge for address %h", addr);
      errors++;
    end else begin
      acked = 1'b1;
      acks++;
      if (reg_rdata[31:16] != addr) begin
        $error("address %h answered with the data of %h", addr, reg_rdata[31:16]);
        errors++;
      end
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack && wait_cycles < 50) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack) begin
      $error("reg_ack stays high after reg_req fell");
      errors++;
    end
  endtask

  task automatic expect_performed(input logic [15:0] addr, input int least, input int most);
    int count;
    count = performed.exists(int'(addr)) ? performed[int'(addr)] : 0;
    if (count < least || count > most) begin
      $error("address %h performed %0d times, expected %0d to %0d", addr, count, least, most);
      errors++;
    end
  endtask

  task automatic wait_core_ready();
    int wait_cycles = 0;
    while (!core_ready && wait_cycles < 1000) begin
      @(posedge clk);
      wait_cycles++;
    end
  endtask

  logic [15:0] next_addr = 16'h0100;

  function automatic logic [15:0] fresh_addr();
    next_addr = next_addr + 16'h0001;
    return next_addr;
  endfunction

  bit acked;
  logic [15:0] addr_a;
  logic [15:0] addr_b;

  initial begin
    #1000000;
    $error("watchdog");
    $fatal(1, "BENCH FAIL");
  end

  initial begin
    #20;
    rst_n = 1'b1;
    #13;
    reg_rst_n = 1'b1;
    wait_core_ready();

    // plain accesses, short and long
    for (int i = 0; i < 6; i++) begin
      access_cycles = (i % 2 == 0) ? 2 : 70;
      addr_a = fresh_addr();
      access(addr_a, acked);
      expect_performed(addr_a, 1, 1);
    end

    // register-side reset in mid-handshake at many phases, then an access right after it
    for (int offset = 0; offset < 48; offset += 3) begin
      access_cycles = (offset % 2 == 0) ? 2 : 60;
      addr_a = fresh_addr();
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_addr = addr_a;
      #(offset);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #(17 + offset % 5);
      reg_rst_n = 1'b1;
      wait (reg_rst_sync_n);
      addr_b = fresh_addr();
      access(addr_b, acked);
      expect_performed(addr_b, 1, 1);
      expect_performed(addr_a, 0, 1);
    end

    // core reset in mid-handshake: the access is answered once the core is ready again
    for (int offset = 0; offset < 40; offset += 3) begin
      access_cycles = (offset % 2 == 0) ? 2 : 50;
      addr_a = fresh_addr();
      fork
        access(addr_a, acked);
        begin
          #(offset);
          rst_n = 1'b0;
          #(3 + offset % 4);
          rst_n = 1'b1;
        end
      join
      expect_performed(addr_a, 1, 2);
      addr_b = fresh_addr();
      access(addr_b, acked);
      expect_performed(addr_b, 1, 1);
    end

    // an access raised in the first cycle after the core reset ends
    @(posedge clk);
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    addr_a = fresh_addr();
    access(addr_a, acked);
    expect_performed(addr_a, 1, 1);

    // both resets together in mid-handshake
    addr_a = fresh_addr();
    access_cycles = 40;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = addr_a;
    #30;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    addr_b = fresh_addr();
    access(addr_b, acked);
    expect_performed(addr_b, 1, 1);

    $display("bridge: %0d acknowledges, %0d errors", acks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
