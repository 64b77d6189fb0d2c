module sou_top_fifo #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 30,
  parameter int PTR_BITS = 5,
  parameter int COUNT_BITS = 5
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             pop
);

  logic [PTR_BITS-1:0]   wr_ptr_q;
  logic [PTR_BITS-1:0]   rd_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0]      entry_q [DEPTH];

  logic empty;
  logic out_free;
  logic load_head;
  logic bypass;
  logic store;

  assign empty = count_q == '0;
  assign out_free = ~out_valid | out_ready;
  assign load_head = out_free & ~empty;
  assign bypass = out_free & empty & push_valid;
  assign store = push_valid & ~bypass;
  assign pop = out_valid & out_ready;

  // every push is written at the write pointer, which only advances when the word is
  // kept, so the entry clock enables do not wait for out_ready
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    sou_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & (wr_ptr_q == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_data;
    end

    assign entry_q[i] = word_q;
  end

  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_ptr_q == PTR_BITS'(i))
        head = entry_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (load_head)
      out_data <= head;
    else if (bypass)
      out_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      out_valid <= 1'b0;
    end else begin
      if (store)
        wr_ptr_q <= (wr_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : wr_ptr_q + 1'b1;
      if (load_head)
        rd_ptr_q <= (rd_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;
      count_q <= count_q + COUNT_BITS'(store) - COUNT_BITS'(load_head);
      if (out_free)
        out_valid <= ~empty | push_valid;
    end
  end

endmodule
