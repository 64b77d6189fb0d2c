module sou_top_merge (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic [3:0]       slice_cpl_valid,
  input  logic [3:0][15:0] slice_cpl_conn,
  input  logic [3:0][13:0] slice_cpl_tag,
  input  logic [3:0]       slice_prg_valid,
  input  logic [3:0][2:0]  slice_prg_slot,
  input  logic [3:0][8:0]  slice_prg_missing,
  input  logic [3:0][15:0] slice_prg_conn,
  input  logic [3:0]       slice_retire,
  input  logic [3:0]       slice_ready,

  output logic        merge_valid,
  output logic [29:0] merge_data,
  input  logic        fifo_pop,

  output logic        prg_valid,
  output logic [27:0] prg_data,

  output logic [1:0]  cr_count,
  output logic        slices_ready
);

  // completions: every slice has the same latency, so at most one is valid
  logic [29:0] cpl_word;
  logic [27:0] prg_word;

  always_comb begin
    cpl_word = 30'd0;
    prg_word = 28'd0;
    for (int s = 0; s < 4; s++) begin
      cpl_word = cpl_word | (slice_cpl_valid[s] ? {slice_cpl_conn[s], slice_cpl_tag[s]} : 30'd0);
      prg_word = prg_word | (slice_prg_valid[s] ? {slice_prg_slot[s], slice_prg_missing[s], slice_prg_conn[s]} : 28'd0);
    end
  end

  logic        prg_merge_valid;
  logic [27:0] prg_merge_data;
  logic        retire_q;
  logic [1:0]  credit_q;

  always_ff @(posedge clk) begin
    merge_data <= cpl_word;
    prg_merge_data <= prg_word;
    prg_data <= prg_merge_data;
  end

  // credit return: retired records and completions taken by the east side, then one
  // repeater register on the way back to the admission
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      merge_valid <= 1'b0;
      prg_merge_valid <= 1'b0;
      prg_valid <= 1'b0;
      retire_q <= 1'b0;
      credit_q <= 2'd0;
      cr_count <= 2'd0;
      slices_ready <= 1'b0;
    end else begin
      merge_valid <= |slice_cpl_valid;
      prg_merge_valid <= |slice_prg_valid;
      prg_valid <= prg_merge_valid;
      retire_q <= |slice_retire;
      credit_q <= {1'b0, retire_q} + {1'b0, fifo_pop};
      cr_count <= credit_q;
      slices_ready <= &slice_ready;
    end
  end

endmodule
