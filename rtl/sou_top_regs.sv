module sou_top_regs (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  input  logic        core_ready,

  output logic        cmd_req,
  output logic [1:0]  cmd_op,
  output logic [6:0]  cmd_set,
  output logic [1:0]  cmd_way,
  output logic [15:0] cmd_conn,
  output logic        cmd_conn_valid,
  output logic [23:0] cmd_base,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,

  input  logic        adm_ev_accept,
  input  logic        adm_ev_unmapped,
  input  logic        adm_ev_stale,
  input  logic [3:0]  slice_ev_stale,
  input  logic [3:0]  slice_ev_outside,
  input  logic [3:0]  slice_ev_sig_reject,
  input  logic [3:0]  slice_ev_slot_full,
  input  logic [3:0]  slice_ev_complete
);

  localparam logic [31:0] ID_VALUE = 32'h534F_0001;

  localparam int UNMAPPED = 0;
  localparam int STALE = 1;
  localparam int OUTSIDE = 2;
  localparam int SIG_REJECT = 3;
  localparam int SLOT_FULL = 4;
  localparam int COMPLETIONS = 5;
  localparam int RECORDS = 6;

  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_READ_MAP = 2'd1;
  localparam logic [1:0] OP_READ_BASE = 2'd2;

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_CMD,
    REGS_CMD_END
  } regs_state_t;

  // event and command inputs

  logic       accept_q;
  logic       unmapped_q;
  logic       adm_stale_q;
  logic [3:0] stale_q;
  logic [3:0] outside_q;
  logic [3:0] sig_reject_q;
  logic [3:0] slot_full_q;
  logic [3:0] complete_q;
  logic       cmd_done_q;
  logic [31:0] cmd_rdata_q;

  always_ff @(posedge clk) begin
    cmd_rdata_q <= cmd_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      accept_q <= 1'b0;
      unmapped_q <= 1'b0;
      adm_stale_q <= 1'b0;
      stale_q <= 4'd0;
      outside_q <= 4'd0;
      sig_reject_q <= 4'd0;
      slot_full_q <= 4'd0;
      complete_q <= 4'd0;
      cmd_done_q <= 1'b0;
    end else begin
      accept_q <= adm_ev_accept;
      unmapped_q <= adm_ev_unmapped;
      adm_stale_q <= adm_ev_stale;
      stale_q <= slice_ev_stale;
      outside_q <= slice_ev_outside;
      sig_reject_q <= slice_ev_sig_reject;
      slot_full_q <= slice_ev_slot_full;
      complete_q <= slice_ev_complete;
      cmd_done_q <= cmd_done;
    end
  end

  // counters

  logic [2:0]  increment [7];
  logic [31:0] count_q [7];
  logic [6:0]  count_clear;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  assign increment[UNMAPPED] = {2'b00, unmapped_q};
  assign increment[STALE] = ones(stale_q) + {2'b00, adm_stale_q};
  assign increment[OUTSIDE] = ones(outside_q);
  assign increment[SIG_REJECT] = ones(sig_reject_q);
  assign increment[SLOT_FULL] = ones(slot_full_q);
  assign increment[COMPLETIONS] = ones(complete_q);
  assign increment[RECORDS] = {2'b00, accept_q};

  for (genvar c = 0; c < 7; c++) begin : g_counter
    assign count_clear[c] = acc_start & acc_write & (acc_addr == 16'h0010 + 16'(c));

    // a write clears the counter and drops the events of that cycle
    always_ff @(posedge clk) begin
      if (!rst_sync_n || count_clear[c])
        count_q[c] <= 32'd0;
      else
        count_q[c] <= count_q[c] + {29'd0, increment[c]};
    end
  end

  // access decode

  logic        is_map;
  logic        is_base;
  logic        is_install;
  logic        is_counter;
  logic [2:0]  counter_index;
  logic        start_cmd;
  logic [31:0] read_value;

  logic [16:0] install_conn_q;
  logic [23:0] install_base_q;

  assign is_map = acc_addr[15:9] == 7'h08;
  assign is_base = acc_addr[15:9] == 7'h10;
  assign is_install = acc_addr == 16'h0004;
  assign is_counter = acc_addr[15:3] == 13'h0002;
  assign counter_index = acc_addr[2:0];
  assign start_cmd = acc_start & ((is_install & acc_write) | ((is_map | is_base) & ~acc_write));

  always_comb begin
    read_value = 32'd0;
    for (int c = 0; c < 7; c++) begin
      if (is_counter && counter_index == 3'(c))
        read_value = count_q[c];
    end
    if (acc_addr == 16'h0000)
      read_value = ID_VALUE;
    else if (acc_addr == 16'h0001)
      read_value = {31'd0, core_ready};
    else if (acc_addr == 16'h0002)
      read_value = {15'd0, install_conn_q};
    else if (acc_addr == 16'h0003)
      read_value = {8'd0, install_base_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      install_conn_q <= 17'd0;
      install_base_q <= 24'd0;
    end else if (acc_start && acc_write) begin
      if (acc_addr == 16'h0002)
        install_conn_q <= acc_wdata[16:0];
      if (acc_addr == 16'h0003)
        install_base_q <= acc_wdata[23:0];
    end
  end

  // command to the admission

  always_ff @(posedge clk) begin
    if (start_cmd) begin
      if (is_install) begin
        cmd_op <= OP_INSTALL;
        cmd_set <= install_conn_q[6:0] ^ install_conn_q[13:7] ^ {5'b00000, install_conn_q[15:14]};
        cmd_way <= acc_wdata[1:0];
      end else begin
        cmd_op <= is_map ? OP_READ_MAP : OP_READ_BASE;
        cmd_set <= acc_addr[8:2];
        cmd_way <= acc_addr[1:0];
      end
      cmd_conn <= install_conn_q[15:0];
      cmd_conn_valid <= install_conn_q[16];
      cmd_base <= install_base_q;
    end
  end

  regs_state_t state;

  always_ff @(posedge clk) begin
    if (acc_start && !start_cmd)
      acc_rdata <= acc_write ? 32'd0 : read_value;
    else if (state == REGS_CMD && cmd_done_q)
      acc_rdata <= (cmd_op == OP_INSTALL) ? 32'd0 : cmd_rdata_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= REGS_IDLE;
      cmd_req <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      case (state)
        REGS_IDLE: begin
          if (start_cmd) begin
            cmd_req <= 1'b1;
            state <= REGS_CMD;
          end else if (acc_start) begin
            acc_done <= 1'b1;
          end
        end
        REGS_CMD: begin
          if (cmd_done_q) begin
            cmd_req <= 1'b0;
            state <= REGS_CMD_END;
          end
        end
        default: begin
          if (!cmd_done_q) begin
            acc_done <= 1'b1;
            state <= REGS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
