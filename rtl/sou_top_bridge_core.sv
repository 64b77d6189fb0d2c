module sou_top_bridge_core (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        req_level,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        core_done,
  output logic        core_ready,
  output logic [31:0] core_rdata,

  input  logic        adm_ready,

  output logic        acc_start,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_RUN,
    BRIDGE_DONE
  } bridge_state_t;

  // request level from the register side

  logic req_sync;

  sou_sync_bit u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  bridge_state_t state;
  logic          withdrawn_q;
  logic          start;

  assign start = (state == BRIDGE_IDLE) & req_sync & core_ready;

  // the held fields are stable once req_sync is high
  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= hold_write;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done)
      core_rdata <= acc_rdata;
  end

  // a request withdrawn by a register-side reset during the access is finished without
  // raising done, so that a new request is never answered with the old access
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= BRIDGE_IDLE;
      withdrawn_q <= 1'b0;
      acc_start <= 1'b0;
      core_done <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= adm_ready;
      acc_start <= start;
      case (state)
        BRIDGE_IDLE: begin
          withdrawn_q <= 1'b0;
          if (start)
            state <= BRIDGE_RUN;
        end
        BRIDGE_RUN: begin
          if (!req_sync)
            withdrawn_q <= 1'b1;
          if (acc_done) begin
            if (withdrawn_q || !req_sync) begin
              state <= BRIDGE_IDLE;
            end else begin
              state <= BRIDGE_DONE;
              core_done <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= BRIDGE_IDLE;
            core_done <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
