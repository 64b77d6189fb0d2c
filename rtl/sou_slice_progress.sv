module sou_slice_progress #(
  parameter int SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,

  input  logic                     q_valid,
  input  logic                     q_accept,
  input  logic [15:0]              q_conn,
  input  logic [255:0]             q_bm,
  input  logic [SLOTS-1:0][1:0]    q_slot_state,
  input  logic [SLOTS-1:0][7:0]    q_slot_first,
  input  logic [SLOTS-1:0][255:0]  q_slot_mask,
  input  logic [23:0]              q_base,

  output logic                     prg_valid,
  output logic [2:0]               prg_slot,
  output logic [8:0]               prg_missing,
  output logic [15:0]              prg_conn
);

  logic [SLOTS-1:0]        active;
  logic [SLOTS-1:0][7:0]   distance;
  logic [SLOTS-1:0]        oldest;
  logic [2:0]              oldest_index;
  logic [255:0]            missing_bits;

  logic                    p11_clk;
  logic                    p11_valid;
  logic [2:0]              p11_slot;
  logic [15:0]             p11_conn;
  logic [255:0]            p11_missing;


  // oldest pending slot: nearest to the base, since ranges never overlap
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      active[j] = q_slot_state[j][1] ^ q_slot_state[j][0];
      distance[j] = q_slot_first[j] - q_base[7:0];
    end
    for (int j = 0; j < SLOTS; j++) begin
      oldest[j] = active[j];
      for (int k = 0; k < SLOTS; k++) begin
        if (k != j && active[k] && distance[k] < distance[j])
          oldest[j] = 1'b0;
      end
    end
  end

  always_comb begin
    oldest_index = '0;
    missing_bits = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (oldest[j]) begin
        oldest_index = oldest_index | 3'(j);
        missing_bits = missing_bits | q_slot_mask[j];
      end
    end
    missing_bits = missing_bits & ~q_bm;
  end

  // stage 11: missing positions of the oldest range
  sou_clock_gate u_p11_gate (
    .clk         (clk),
    .enable      (q_valid),
    .test_enable (scan_en),
    .gated_clk   (p11_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      p11_valid <= 1'b0;
    else
      p11_valid <= q_valid & q_accept & (|active);
  end

  always_ff @(posedge p11_clk) begin
    p11_slot <= oldest_index;
    p11_conn <= q_conn;
    p11_missing <= missing_bits;
  end

  // stage 12: population count as a tree of adders
  for (genvar level = 0; level <= 8; level++) begin : g_level
    logic [level:0] sum [256 >> level];
    for (genvar i = 0; i < (256 >> level); i++) begin : g_sum
      if (level == 0) begin : g_leaf
        assign sum[i] = p11_missing[i];
      end else begin : g_node
        assign sum[i] = g_level[level - 1].sum[2 * i] + g_level[level - 1].sum[2 * i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      prg_valid <= 1'b0;
    else
      prg_valid <= p11_valid;
  end

  always_ff @(posedge clk) begin
    prg_slot <= p11_slot;
    prg_conn <= p11_conn;
    prg_missing <= g_level[8].sum[0];
  end

endmodule
