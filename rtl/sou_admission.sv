module sou_admission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        in_valid,
  input  logic [71:0] in_data,
  output logic        in_ready,

  input  logic        slices_ready,
  output logic        ready,

  input  logic        upd0_valid,
  input  logic [6:0]  upd0_idx,
  input  logic [23:0] upd0_base,
  input  logic        upd1_valid,
  input  logic [6:0]  upd1_idx,
  input  logic [23:0] upd1_base,
  input  logic        upd2_valid,
  input  logic [6:0]  upd2_idx,
  input  logic [23:0] upd2_base,
  input  logic        upd3_valid,
  input  logic [6:0]  upd3_idx,
  input  logic [23:0] upd3_base,
  input  logic [1:0]  cr_count,

  input  logic        cmd_req,
  input  logic [1:0]  cmd_op,
  input  logic [6:0]  cmd_set,
  input  logic [1:0]  cmd_way,
  input  logic [15:0] cmd_conn,
  input  logic        cmd_conn_valid,
  input  logic [23:0] cmd_base,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  output logic [3:0]  rec_valid,
  output logic [1:0]  rec_kind,
  output logic [6:0]  rec_idx,
  output logic [15:0] rec_conn,
  output logic [23:0] rec_psn,
  output logic [7:0]  rec_lenm1,
  output logic [13:0] rec_tag,
  output logic        rec_quiet,
  output logic [23:0] rec_base,

  output logic        ev_accept,
  output logic        ev_unmapped,
  output logic        ev_stale
);

  localparam logic [4:0] CREDITS = 5'd24;
  localparam logic [4:0] DRAIN_LAST = 5'd23;

  localparam logic [1:0] OP_INSTALL = 2'd0;
  localparam logic [1:0] OP_READ_MAP = 2'd1;

  localparam logic [1:0] KIND_CLEAR = 2'd2;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_DRAIN,
    CMD_ACT,
    CMD_READ,
    CMD_SETTLE,
    CMD_DONE
  } cmd_state_t;

  logic rst_sync_n;

  sou_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  assign scan_out = 2'b00;

  // input registers

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_ready_q;
  logic        ready_d1;

  logic        slices_ready_q;

  logic [3:0]  upd_valid_q;
  logic [6:0]  upd_idx_q [4];
  logic [23:0] upd_base_q [4];
  logic [1:0]  cr_count_q;

  logic        cmd_req_q;
  logic [1:0]  cmd_op_q;
  logic [6:0]  cmd_set_q;
  logic [1:0]  cmd_way_q;
  logic [15:0] cmd_conn_q;
  logic        cmd_conn_valid_q;
  logic [23:0] cmd_base_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data[63:0];
    upd_idx_q[0] <= upd0_idx;
    upd_idx_q[1] <= upd1_idx;
    upd_idx_q[2] <= upd2_idx;
    upd_idx_q[3] <= upd3_idx;
    upd_base_q[0] <= upd0_base;
    upd_base_q[1] <= upd1_base;
    upd_base_q[2] <= upd2_base;
    upd_base_q[3] <= upd3_base;
    cmd_op_q <= cmd_op;
    cmd_set_q <= cmd_set;
    cmd_way_q <= cmd_way;
    cmd_conn_q <= cmd_conn;
    cmd_conn_valid_q <= cmd_conn_valid;
    cmd_base_q <= cmd_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slices_ready_q <= 1'b0;
      upd_valid_q <= 4'b0000;
      cr_count_q <= 2'd0;
      cmd_req_q <= 1'b0;
    end else begin
      slices_ready_q <= slices_ready;
      upd_valid_q <= {upd3_valid, upd2_valid, upd1_valid, upd0_valid};
      cr_count_q <= cr_count;
      cmd_req_q <= cmd_req;
    end
  end

  // stage 1: ingress register and macro read

  logic        s1_valid;
  logic [15:0] s1_conn;
  logic [6:0]  s1_set;

  // in_valid is registered raw, so the record counts only if in_ready was high in its cycle
  assign s1_valid = in_valid_q & ready_d1;
  assign s1_conn = in_data_q[15:0];
  assign s1_set = s1_conn[6:0] ^ s1_conn[13:7] ^ {5'b00000, s1_conn[15:14]};

  cmd_state_t  cmd_state;
  logic        cmd_read_q;
  logic        rd_en;
  logic [6:0]  rd_addr;

  assign rd_en = s1_valid | cmd_read_q;
  assign rd_addr = cmd_read_q ? cmd_set_q : s1_set;

  logic [1:0]  map_wr_en_q;
  logic [1:0]  base_wr_en_q;
  logic [6:0]  wr_addr_q;
  logic        wr_lower_q;
  logic        wr_upper_q;
  logic [31:0] map_word_q;
  logic [23:0] base_word_q;

  logic [63:0] wr_mask;
  logic [63:0] map_wr_data;
  logic [63:0] base_wr_data;

  assign wr_mask = {{32{wr_upper_q}}, {32{wr_lower_q}}};
  assign map_wr_data = {map_word_q, map_word_q};
  assign base_wr_data = {8'h00, base_word_q, 8'h00, base_word_q};

  logic [63:0] map_rd_data [2];
  logic [63:0] base_rd_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sou_sram_128x64 u_map (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (map_rd_data[m]),
      .wr_en   (map_wr_en_q[m]),
      .wr_addr (wr_addr_q),
      .wr_data (map_wr_data),
      .wr_mask (wr_mask)
    );

    sou_sram_128x64 u_base (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (base_rd_data[m]),
      .wr_en   (base_wr_en_q[m]),
      .wr_addr (wr_addr_q),
      .wr_data (base_wr_data),
      .wr_mask (wr_mask)
    );
  end

  // stage 2: record beside the macro read

  logic        s2_valid;
  logic [15:0] s2_conn;
  logic [23:0] s2_psn;
  logic        s2_kind;
  logic [7:0]  s2_lenm1;
  logic [13:0] s2_tag;
  logic        s2_quiet;
  logic [6:0]  s2_set;

  logic        s2_clk;

  sou_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_conn <= s1_conn;
    s2_psn <= in_data_q[39:16];
    s2_kind <= in_data_q[40];
    s2_lenm1 <= in_data_q[48:41];
    s2_tag <= in_data_q[62:49];
    s2_quiet <= in_data_q[63];
    s2_set <= s1_set;
  end

  // stage 3: tag compare and way select

  logic [31:0] way_word [4];
  logic [23:0] way_base [4];
  logic [3:0]  way_hit;
  logic        s2_hit;
  logic [1:0]  s2_way;
  logic [23:0] s2_base;

  assign way_word[0] = map_rd_data[0][31:0];
  assign way_word[1] = map_rd_data[0][63:32];
  assign way_word[2] = map_rd_data[1][31:0];
  assign way_word[3] = map_rd_data[1][63:32];
  assign way_base[0] = base_rd_data[0][23:0];
  assign way_base[1] = base_rd_data[0][55:32];
  assign way_base[2] = base_rd_data[1][23:0];
  assign way_base[3] = base_rd_data[1][55:32];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_hit[w] = way_word[w][31] & (way_word[w][15:0] == s2_conn);
  end

  // a connection installed in two ways of one set resolves to the lower way
  always_comb begin
    s2_hit = |way_hit;
    s2_way = 2'd0;
    s2_base = way_base[0];
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        s2_way = 2'(w);
        s2_base = way_base[w];
      end
    end
  end

  logic        s3_valid;
  logic        s3_hit;
  logic [1:0]  s3_way;
  logic [23:0] s3_base;
  logic [15:0] s3_conn;
  logic [23:0] s3_psn;
  logic        s3_kind;
  logic [7:0]  s3_lenm1;
  logic [13:0] s3_tag;
  logic        s3_quiet;
  logic [6:0]  s3_set;

  logic        s3_clk;

  sou_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_hit <= s2_hit;
    s3_way <= s2_way;
    s3_base <= s2_base;
    s3_conn <= s2_conn;
    s3_psn <= s2_psn;
    s3_kind <= s2_kind;
    s3_lenm1 <= s2_lenm1;
    s3_tag <= s2_tag;
    s3_quiet <= s2_quiet;
    s3_set <= s2_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // stage 4: stale check and record bus

  logic [23:0] s3_offset;
  logic        s3_stale;
  logic        s3_pass;
  logic        clear_send_q;

  assign s3_offset = s3_psn - s3_base;
  assign s3_stale = s3_offset[23];
  assign s3_pass = s3_valid & s3_hit & ~s3_stale;

  always_ff @(posedge clk) begin
    if (clear_send_q) begin
      rec_kind <= KIND_CLEAR;
      rec_idx <= cmd_set_q;
      rec_conn <= cmd_conn_q;
      rec_psn <= 24'd0;
      rec_lenm1 <= 8'd0;
      rec_tag <= 14'd0;
      rec_quiet <= 1'b0;
      rec_base <= cmd_base_q;
    end else begin
      rec_kind <= {1'b0, s3_kind};
      rec_idx <= s3_set;
      rec_conn <= s3_conn;
      rec_psn <= s3_psn;
      rec_lenm1 <= s3_lenm1;
      rec_tag <= s3_tag;
      rec_quiet <= s3_quiet;
      rec_base <= s3_base;
    end
  end

  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rec_valid <= 4'b0000;
      ev_accept <= 1'b0;
      ev_unmapped <= 1'b0;
      ev_stale <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (clear_send_q)
        rec_valid <= 4'b0001 << cmd_way_q;
      else if (s3_pass)
        rec_valid <= 4'b0001 << s3_way;
      else
        rec_valid <= 4'b0000;
      ev_accept <= s1_valid;
      ev_unmapped <= s3_valid & ~s3_hit;
      ev_stale <= s3_valid & s3_hit & s3_stale;
      drop_q <= s3_valid & ~s3_pass;
    end
  end

  // macro clear after reset

  logic       cleared_q;
  logic [6:0] clear_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cleared_q <= 1'b0;
      clear_addr_q <= 7'd0;
      ready <= 1'b0;
    end else begin
      if (!cleared_q) begin
        clear_addr_q <= clear_addr_q + 7'd1;
        if (clear_addr_q == 7'd127)
          cleared_q <= 1'b1;
      end
      ready <= cleared_q & slices_ready_q;
    end
  end

  // macro write register: clear, install, then base updates

  // a base update is written one cycle after its input register, which is the
  // round trip that sizes the slice's base history

  logic        upd_any;
  logic [1:0]  upd_way;
  logic [6:0]  upd_idx;
  logic [23:0] upd_base;

  // the slices issue at most one base update per cycle, so the ways are or-ed
  always_comb begin
    upd_any = |upd_valid_q;
    upd_way = {upd_valid_q[3] | upd_valid_q[2], upd_valid_q[3] | upd_valid_q[1]};
    upd_idx = 7'd0;
    upd_base = 24'd0;
    for (int w = 0; w < 4; w++) begin
      upd_idx = upd_idx | (upd_valid_q[w] ? upd_idx_q[w] : 7'd0);
      upd_base = upd_base | (upd_valid_q[w] ? upd_base_q[w] : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!cleared_q) begin
      wr_addr_q <= clear_addr_q;
      wr_lower_q <= 1'b1;
      wr_upper_q <= 1'b1;
      map_word_q <= 32'd0;
      base_word_q <= 24'd0;
    end else if (clear_send_q) begin
      wr_addr_q <= cmd_set_q;
      wr_lower_q <= ~cmd_way_q[0];
      wr_upper_q <= cmd_way_q[0];
      map_word_q <= {cmd_conn_valid_q, 15'd0, cmd_conn_q};
      base_word_q <= cmd_base_q;
    end else begin
      wr_addr_q <= upd_idx;
      wr_lower_q <= ~upd_way[0];
      wr_upper_q <= upd_way[0];
      map_word_q <= 32'd0;
      base_word_q <= upd_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      map_wr_en_q <= 2'b00;
      base_wr_en_q <= 2'b00;
    end else if (!cleared_q) begin
      map_wr_en_q <= 2'b11;
      base_wr_en_q <= 2'b11;
    end else if (clear_send_q) begin
      map_wr_en_q <= {cmd_way_q[1], ~cmd_way_q[1]};
      base_wr_en_q <= {cmd_way_q[1], ~cmd_way_q[1]};
    end else begin
      map_wr_en_q <= 2'b00;
      base_wr_en_q <= {upd_any & upd_way[1], upd_any & ~upd_way[1]};
    end
  end

  // commands: stop the ingress, drain, act, drain again for an install

  logic [4:0]  drain_count_q;
  logic [31:0] cmd_word;

  always_comb begin
    case (cmd_way_q)
      2'd0: cmd_word = (cmd_op_q == OP_READ_MAP) ? map_rd_data[0][31:0] : base_rd_data[0][31:0];
      2'd1: cmd_word = (cmd_op_q == OP_READ_MAP) ? map_rd_data[0][63:32] : base_rd_data[0][63:32];
      2'd2: cmd_word = (cmd_op_q == OP_READ_MAP) ? map_rd_data[1][31:0] : base_rd_data[1][31:0];
      default: cmd_word = (cmd_op_q == OP_READ_MAP) ? map_rd_data[1][63:32] : base_rd_data[1][63:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (cmd_state == CMD_READ)
      cmd_rdata <= cmd_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_state <= CMD_IDLE;
      drain_count_q <= 5'd0;
      cmd_done <= 1'b0;
      cmd_read_q <= 1'b0;
      clear_send_q <= 1'b0;
    end else begin
      cmd_read_q <= 1'b0;
      clear_send_q <= 1'b0;
      case (cmd_state)
        CMD_IDLE: begin
          drain_count_q <= 5'd0;
          if (cmd_req_q && ready)
            cmd_state <= CMD_DRAIN;
        end
        CMD_DRAIN: begin
          drain_count_q <= drain_count_q + 5'd1;
          if (drain_count_q == DRAIN_LAST) begin
            cmd_state <= CMD_ACT;
            cmd_read_q <= cmd_op_q != OP_INSTALL;
            clear_send_q <= cmd_op_q == OP_INSTALL;
          end
        end
        CMD_ACT: begin
          drain_count_q <= 5'd0;
          if (cmd_op_q == OP_INSTALL)
            cmd_state <= CMD_SETTLE;
          else
            cmd_state <= CMD_READ;
        end
        CMD_READ: begin
          cmd_state <= CMD_DONE;
        end
        CMD_SETTLE: begin
          drain_count_q <= drain_count_q + 5'd1;
          if (drain_count_q == DRAIN_LAST)
            cmd_state <= CMD_DONE;
        end
        default: begin
          cmd_done <= cmd_req_q;
          if (!cmd_req_q)
            cmd_state <= CMD_IDLE;
        end
      endcase
    end
  end

  // credits and in_ready

  logic [4:0] credit_q;
  logic [4:0] credit_next;
  logic       in_ready_next;

  // the record that in_ready_q may admit in this cycle is not yet seen, so it is counted as taken
  assign credit_next = credit_q - {4'd0, s1_valid} + {4'd0, drop_q} + {3'd0, cr_count_q};
  assign in_ready_next = ready & (cmd_state == CMD_IDLE) & ~cmd_req_q & (credit_next > {4'd0, in_ready_q});

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_q <= CREDITS;
      in_ready_q <= 1'b0;
      ready_d1 <= 1'b0;
    end else begin
      credit_q <= credit_next;
      in_ready_q <= in_ready_next;
      ready_d1 <= in_ready_q;
    end
  end

  // the gate drops in_ready as soon as rst_n is asserted, before any clock edge
  assign in_ready = in_ready_q & rst_sync_n;

endmodule
