// a top whose completion valid has no reset: the four-state check must fail
module sou_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out,
  input  logic        in_valid,
  input  logic [71:0] in_data,
  output logic        in_ready,
  output logic        cpl_valid,
  output logic [31:0] cpl_data,
  input  logic        cpl_ready,
  output logic        prg_valid,
  output logic [27:0] prg_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic pending;

  assign scan_out = '0;
  assign cpl_data = '0;
  assign prg_data = '0;
  assign reg_rdata = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      prg_valid <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      prg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready)
      pending <= 1'b1;
    cpl_valid <= pending;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;
  end

endmodule
