module sou_slice_runs #(
  parameter int SLOTS = 4
) (
  input  logic [SLOTS-1:0][1:0]       slot_state,
  input  logic [SLOTS-1:0][7:0]       slot_first,
  input  logic [SLOTS-1:0][7:0]       slot_end,
  output logic [SLOTS-1:0][7:0]       run_end,
  output logic [SLOTS-1:0][SLOTS-1:0] run_set,
  output logic [SLOTS-1:0][SLOTS-1:0] run_next
);

  localparam int ROUNDS = $clog2(SLOTS);

  logic [SLOTS-1:0]                   valid;
  logic [SLOTS-1:0]                   done;
  logic [SLOTS-1:0][SLOTS-1:0]        link;
  logic [ROUNDS:0][SLOTS-1:0][SLOTS-1:0] last;
  logic [ROUNDS:0][SLOTS-1:0][SLOTS-1:0] reach;

  // slot k follows slot j when it starts where j ends
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      valid[j] = slot_state[j] != 2'b00;
      done[j] = slot_state[j] == 2'b11;
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < SLOTS; k++) begin
        link[j][k] = (k != j) & valid[k] & (slot_first[k] == slot_end[j]);
      end
    end

    // one step over a done follower, else stay
    for (int j = 0; j < SLOTS; j++) begin
      last[0][j] = link[j] & done;
      if (last[0][j] == '0)
        last[0][j][j] = 1'b1;
      reach[0][j] = last[0][j];
      reach[0][j][j] = 1'b1;
    end

    // pointer doubling over the done followers
    for (int r = 0; r < ROUNDS; r++) begin
      for (int j = 0; j < SLOTS; j++) begin
        last[r + 1][j] = '0;
        reach[r + 1][j] = reach[r][j];
        for (int k = 0; k < SLOTS; k++) begin
          if (last[r][j][k]) begin
            last[r + 1][j] = last[r + 1][j] | last[r][k];
            reach[r + 1][j] = reach[r + 1][j] | reach[r][k];
          end
        end
      end
    end

    // end of the run, its slots, and the slot that starts where it ends
    for (int j = 0; j < SLOTS; j++) begin
      run_end[j] = '0;
      run_set[j] = reach[ROUNDS][j];
      run_next[j] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (last[ROUNDS][j][k]) begin
          run_end[j] = run_end[j] | slot_end[k];
          run_next[j] = run_next[j] | link[k];
        end
      end
    end
  end

endmodule
