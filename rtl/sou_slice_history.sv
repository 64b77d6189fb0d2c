module sou_slice_history #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        push_valid,
  input  logic [6:0]  push_idx,
  input  logic [23:0] push_base,
  input  logic [6:0]  lookup_idx,
  output logic        hit,
  output logic [23:0] hit_base
);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][6:0]   entry_idx;
  logic [DEPTH-1:0][23:0]  entry_base;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      entry_valid <= '0;
    else
      entry_valid <= {entry_valid[DEPTH-2:0], push_valid};
  end

  always_ff @(posedge clk) begin
    entry_idx <= {entry_idx[DEPTH-2:0], push_idx};
    entry_base <= {entry_base[DEPTH-2:0], push_base};
  end

  // newest matching entry wins
  always_comb begin
    hit = 1'b0;
    hit_base = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_idx[i] == lookup_idx) begin
        hit = 1'b1;
        hit_base = entry_base[i];
      end
    end
  end

endmodule
