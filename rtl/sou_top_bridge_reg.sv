module sou_top_bridge_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_sync_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_done,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  // level crossings from the core

  logic done_sync;
  logic ready_sync;

  sou_sync_bit u_done_sync (
    .clk (reg_clk),
    .d   (core_done),
    .q   (done_sync)
  );

  sou_sync_bit u_ready_sync (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // handshake

  logic ack_q;
  logic idle;
  logic capture;
  logic acknowledge;

  // a new request waits until the core has dropped done for the last one, which also
  // covers a done level still in flight after a reset of this side alone
  assign idle = ~req_level & ~ack_q & ~done_sync;
  assign capture = reg_req & idle;
  assign acknowledge = req_level & done_sync & ready_sync;

  // the held fields cross as data that is stable while req_level is high
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core_rdata is stable while the synchronized done is high
  always_ff @(posedge reg_clk) begin
    if (acknowledge)
      reg_rdata <= core_rdata;
  end

  // the register reset clears the request level at once, before the core can
  // take a request that it has not yet seen, and keeps an acknowledge in
  // flight from loading reg_rdata; both flops stay off the scan chains
  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (capture)
        req_level <= 1'b1;
      else if (acknowledge)
        req_level <= 1'b0;

      if (acknowledge)
        ack_q <= 1'b1;
      else if (!reg_req)
        ack_q <= 1'b0;
    end
  end

  assign reg_ack = ack_q;

endmodule
