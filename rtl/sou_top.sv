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

  // resets of the top's own logic

  logic rst_sync_n;
  logic reg_rst_sync_n;

  sou_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  sou_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  assign scan_out[36:34] = 3'b000;

  // admission

  logic [3:0]       rec_valid;
  logic [1:0]       rec_kind;
  logic [6:0]       rec_idx;
  logic [15:0]      rec_conn;
  logic [23:0]      rec_psn;
  logic [7:0]       rec_lenm1;
  logic [13:0]      rec_tag;
  logic             rec_quiet;
  logic [23:0]      rec_base;

  logic [3:0]       upd_valid;
  logic [3:0][6:0]  upd_idx;
  logic [3:0][23:0] upd_base;

  logic             slices_ready;
  logic             adm_ready;
  logic [1:0]       cr_count;

  logic             cmd_req;
  logic [1:0]       cmd_op;
  logic [6:0]       cmd_set;
  logic [1:0]       cmd_way;
  logic [15:0]      cmd_conn;
  logic             cmd_conn_valid;
  logic [23:0]      cmd_base;
  logic             cmd_done;
  logic [31:0]      cmd_rdata;

  logic             adm_ev_accept;
  logic             adm_ev_unmapped;
  logic             adm_ev_stale;

  sou_admission u_admission (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[33:32]),
    .scan_out       (scan_out[33:32]),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .slices_ready   (slices_ready),
    .ready          (adm_ready),
    .upd0_valid     (upd_valid[0]),
    .upd0_idx       (upd_idx[0]),
    .upd0_base      (upd_base[0]),
    .upd1_valid     (upd_valid[1]),
    .upd1_idx       (upd_idx[1]),
    .upd1_base      (upd_base[1]),
    .upd2_valid     (upd_valid[2]),
    .upd2_idx       (upd_idx[2]),
    .upd2_base      (upd_base[2]),
    .upd3_valid     (upd_valid[3]),
    .upd3_idx       (upd_idx[3]),
    .upd3_base      (upd_base[3]),
    .cr_count       (cr_count),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_set        (cmd_set),
    .cmd_way        (cmd_way),
    .cmd_conn       (cmd_conn),
    .cmd_conn_valid (cmd_conn_valid),
    .cmd_base       (cmd_base),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_idx        (rec_idx),
    .rec_conn       (rec_conn),
    .rec_psn        (rec_psn),
    .rec_lenm1      (rec_lenm1),
    .rec_tag        (rec_tag),
    .rec_quiet      (rec_quiet),
    .rec_base       (rec_base),
    .ev_accept      (adm_ev_accept),
    .ev_unmapped    (adm_ev_unmapped),
    .ev_stale       (adm_ev_stale)
  );

  // slices

  logic [3:0]       slice_ready;
  logic [3:0]       slice_cpl_valid;
  logic [3:0][15:0] slice_cpl_conn;
  logic [3:0][13:0] slice_cpl_tag;
  logic [3:0]       slice_prg_valid;
  logic [3:0][2:0]  slice_prg_slot;
  logic [3:0][8:0]  slice_prg_missing;
  logic [3:0][15:0] slice_prg_conn;
  logic [3:0]       slice_retire;
  logic [3:0]       slice_ev_stale;
  logic [3:0]       slice_ev_outside;
  logic [3:0]       slice_ev_sig_reject;
  logic [3:0]       slice_ev_slot_full;
  logic [3:0]       slice_ev_complete;

  sou_slice u_slice0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .rec_valid     (rec_valid[0]),
    .rec_kind      (rec_kind),
    .rec_idx       (rec_idx),
    .rec_conn      (rec_conn),
    .rec_psn       (rec_psn),
    .rec_lenm1     (rec_lenm1),
    .rec_tag       (rec_tag),
    .rec_quiet     (rec_quiet),
    .rec_base      (rec_base),
    .ready         (slice_ready[0]),
    .cpl_valid     (slice_cpl_valid[0]),
    .cpl_conn      (slice_cpl_conn[0]),
    .cpl_tag       (slice_cpl_tag[0]),
    .prg_valid     (slice_prg_valid[0]),
    .prg_slot      (slice_prg_slot[0]),
    .prg_missing   (slice_prg_missing[0]),
    .prg_conn      (slice_prg_conn[0]),
    .upd_valid     (upd_valid[0]),
    .upd_idx       (upd_idx[0]),
    .upd_base      (upd_base[0]),
    .retire        (slice_retire[0]),
    .ev_stale      (slice_ev_stale[0]),
    .ev_outside    (slice_ev_outside[0]),
    .ev_sig_reject (slice_ev_sig_reject[0]),
    .ev_slot_full  (slice_ev_slot_full[0]),
    .ev_complete   (slice_ev_complete[0])
  );

  sou_slice u_slice1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .rec_valid     (rec_valid[1]),
    .rec_kind      (rec_kind),
    .rec_idx       (rec_idx),
    .rec_conn      (rec_conn),
    .rec_psn       (rec_psn),
    .rec_lenm1     (rec_lenm1),
    .rec_tag       (rec_tag),
    .rec_quiet     (rec_quiet),
    .rec_base      (rec_base),
    .ready         (slice_ready[1]),
    .cpl_valid     (slice_cpl_valid[1]),
    .cpl_conn      (slice_cpl_conn[1]),
    .cpl_tag       (slice_cpl_tag[1]),
    .prg_valid     (slice_prg_valid[1]),
    .prg_slot      (slice_prg_slot[1]),
    .prg_missing   (slice_prg_missing[1]),
    .prg_conn      (slice_prg_conn[1]),
    .upd_valid     (upd_valid[1]),
    .upd_idx       (upd_idx[1]),
    .upd_base      (upd_base[1]),
    .retire        (slice_retire[1]),
    .ev_stale      (slice_ev_stale[1]),
    .ev_outside    (slice_ev_outside[1]),
    .ev_sig_reject (slice_ev_sig_reject[1]),
    .ev_slot_full  (slice_ev_slot_full[1]),
    .ev_complete   (slice_ev_complete[1])
  );

  sou_slice u_slice2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .rec_valid     (rec_valid[2]),
    .rec_kind      (rec_kind),
    .rec_idx       (rec_idx),
    .rec_conn      (rec_conn),
    .rec_psn       (rec_psn),
    .rec_lenm1     (rec_lenm1),
    .rec_tag       (rec_tag),
    .rec_quiet     (rec_quiet),
    .rec_base      (rec_base),
    .ready         (slice_ready[2]),
    .cpl_valid     (slice_cpl_valid[2]),
    .cpl_conn      (slice_cpl_conn[2]),
    .cpl_tag       (slice_cpl_tag[2]),
    .prg_valid     (slice_prg_valid[2]),
    .prg_slot      (slice_prg_slot[2]),
    .prg_missing   (slice_prg_missing[2]),
    .prg_conn      (slice_prg_conn[2]),
    .upd_valid     (upd_valid[2]),
    .upd_idx       (upd_idx[2]),
    .upd_base      (upd_base[2]),
    .retire        (slice_retire[2]),
    .ev_stale      (slice_ev_stale[2]),
    .ev_outside    (slice_ev_outside[2]),
    .ev_sig_reject (slice_ev_sig_reject[2]),
    .ev_slot_full  (slice_ev_slot_full[2]),
    .ev_complete   (slice_ev_complete[2])
  );

  sou_slice u_slice3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .rec_valid     (rec_valid[3]),
    .rec_kind      (rec_kind),
    .rec_idx       (rec_idx),
    .rec_conn      (rec_conn),
    .rec_psn       (rec_psn),
    .rec_lenm1     (rec_lenm1),
    .rec_tag       (rec_tag),
    .rec_quiet     (rec_quiet),
    .rec_base      (rec_base),
    .ready         (slice_ready[3]),
    .cpl_valid     (slice_cpl_valid[3]),
    .cpl_conn      (slice_cpl_conn[3]),
    .cpl_tag       (slice_cpl_tag[3]),
    .prg_valid     (slice_prg_valid[3]),
    .prg_slot      (slice_prg_slot[3]),
    .prg_missing   (slice_prg_missing[3]),
    .prg_conn      (slice_prg_conn[3]),
    .upd_valid     (upd_valid[3]),
    .upd_idx       (upd_idx[3]),
    .upd_base      (upd_base[3]),
    .retire        (slice_retire[3]),
    .ev_stale      (slice_ev_stale[3]),
    .ev_outside    (slice_ev_outside[3]),
    .ev_sig_reject (slice_ev_sig_reject[3]),
    .ev_slot_full  (slice_ev_slot_full[3]),
    .ev_complete   (slice_ev_complete[3])
  );

  // merge, completion FIFO and credit return

  logic        merge_valid;
  logic [29:0] merge_data;
  logic        fifo_pop;
  logic [29:0] fifo_data;

  sou_top_merge u_merge (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .slice_cpl_valid   (slice_cpl_valid),
    .slice_cpl_conn    (slice_cpl_conn),
    .slice_cpl_tag     (slice_cpl_tag),
    .slice_prg_valid   (slice_prg_valid),
    .slice_prg_slot    (slice_prg_slot),
    .slice_prg_missing (slice_prg_missing),
    .slice_prg_conn    (slice_prg_conn),
    .slice_retire      (slice_retire),
    .slice_ready       (slice_ready),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .fifo_pop          (fifo_pop),
    .prg_valid         (prg_valid),
    .prg_data          (prg_data),
    .cr_count          (cr_count),
    .slices_ready      (slices_ready)
  );

  sou_top_fifo u_fifo (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push_valid (merge_valid),
    .push_data  (merge_data),
    .out_valid  (cpl_valid),
    .out_data   (fifo_data),
    .out_ready  (cpl_ready),
    .pop        (fifo_pop)
  );

  assign cpl_data = {2'b00, fifo_data};

  // register port

  logic        req_level;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_done;
  logic        core_ready;
  logic [31:0] core_rdata;

  sou_top_bridge_reg u_bridge_reg (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_done      (core_done),
    .core_ready     (core_ready),
    .core_rdata     (core_rdata)
  );

  logic        acc_start;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  sou_top_bridge_core u_bridge_core (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_done  (core_done),
    .core_ready (core_ready),
    .core_rdata (core_rdata),
    .adm_ready  (adm_ready),
    .acc_start  (acc_start),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  sou_top_regs u_regs (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .acc_start           (acc_start),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata),
    .core_ready          (core_ready),
    .cmd_req             (cmd_req),
    .cmd_op              (cmd_op),
    .cmd_set             (cmd_set),
    .cmd_way             (cmd_way),
    .cmd_conn            (cmd_conn),
    .cmd_conn_valid      (cmd_conn_valid),
    .cmd_base            (cmd_base),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata),
    .adm_ev_accept       (adm_ev_accept),
    .adm_ev_unmapped     (adm_ev_unmapped),
    .adm_ev_stale        (adm_ev_stale),
    .slice_ev_stale      (slice_ev_stale),
    .slice_ev_outside    (slice_ev_outside),
    .slice_ev_sig_reject (slice_ev_sig_reject),
    .slice_ev_slot_full  (slice_ev_slot_full),
    .slice_ev_complete   (slice_ev_complete)
  );

endmodule
