// Powellite-EC top level: west ingress, frame sequencer and reference power,
// the four pec_leg partitions behind their port registers, east egress,
// snapshot store and the AXI4-Lite register file. Each reset port is
// synchronized in its own domain and once into each other domain that needs
// it, and one run flag per domain opens all FIFO sides of that domain in the
// same cycle.
module pec_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        sclk,
  input  logic        srst_n,

  input  logic [23:0] ref_data,
  input  logic        ref_valid,
  input  logic [23:0] adj_data,
  input  logic        adj_valid,
  input  logic [95:0] rx_data,
  input  logic [3:0]  rx_valid,
  output logic [95:0] cancel_data,
  output logic [3:0]  cancel_valid,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Resets in each domain
  logic clk_rst_n;
  logic clk_srst_n;
  logic sclk_srst_n;
  logic sclk_rst_n;
  logic aclk_aresetn;
  logic aclk_srst_n;
  logic clk_sample_open;
  logic aclk_sample_open;
  logic aclk_sample_reset_n;

  // Core state and the run flags of the FIFO sides
  logic core_ready;
  logic clk_run;
  logic clk_open;
  logic sclk_core_ready;
  logic sclk_open;
  logic sclk_run;
  logic sclk_port_reset_n;
  logic status_ready;

  // Ingress and frame
  logic [5:0]   overflow_toggle;
  logic [5:0]   fifo_ready;
  logic [143:0] fifo_data;
  logic         pop;
  logic         launch_frame;
  logic [23:0]  launch_ref;
  logic [23:0]  launch_adj;
  logic         spine_frame;
  logic [23:0]  spine_ref;
  logic [23:0]  spine_adj;
  logic [95:0]  spine_rx;
  logic [4:0]   spine_shift_x;
  logic [4:0]   spine_shift_a;
  logic         spine_ok_x;
  logic         spine_ok_a;
  logic         spine_reset_n;
  logic         init_done;

  // Register file
  logic [3:0]  reg_enable;
  logic        reg_adapt;
  logic        reg_track;
  logic [3:0]  reg_step;
  logic [3:0]  reg_qscale;
  logic [4:0]  reg_pfloor;
  logic [19:0] reg_move_threshold;
  logic [19:0] reg_hold_level;
  logic [3:0]  reg_dwell;
  logic [3:0]  cfg_enable;
  logic        cfg_adapt;
  logic        cfg_track;
  logic [3:0]  cfg_step;
  logic [3:0]  cfg_qscale;
  logic [4:0]  cfg_pfloor;
  logic [19:0] cfg_move_threshold;
  logic [19:0] cfg_hold_level;
  logic [3:0]  cfg_dwell;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // Snapshot
  logic        snap_start;
  logic        snap_request;
  logic        snap_busy;
  logic [15:0] snap_count;
  logic        snap_read_request;
  logic [11:0] snap_read_index;
  logic        snap_read_valid;
  logic [31:0] snap_read_data;

  // Leg pins
  logic [3:0]   leg_rst_n;
  logic [3:0]   leg_in_frame;
  logic [95:0]  leg_in_ref;
  logic [95:0]  leg_in_adj;
  logic [95:0]  leg_in_rx;
  logic [19:0]  leg_in_shift_x;
  logic [19:0]  leg_in_shift_a;
  logic [3:0]   leg_in_ok_x;
  logic [3:0]   leg_in_ok_a;
  logic [3:0]   leg_cfg_enable;
  logic [3:0]   leg_cfg_adapt;
  logic [3:0]   leg_cfg_track;
  logic [15:0]  leg_cfg_qscale;
  logic [79:0]  leg_cfg_move_threshold;
  logic [79:0]  leg_cfg_hold_level;
  logic [15:0]  leg_cfg_dwell;
  logic [3:0]   leg_cfg_snap_request;
  logic [3:0]   leg_out_valid;
  logic [95:0]  leg_out_data;
  logic [3:0]   leg_snap_valid;
  logic [127:0] leg_snap_data;
  logic [3:0]   leg_stat_ready;
  logic [107:0] leg_stat_windows;

  // Leg outputs as registered beside the legs
  logic [3:0]   out_valid;
  logic [95:0]  out_data;
  logic [3:0]   snap_valid;
  logic [127:0] snap_data;
  logic [3:0]   stat_ready;
  logic [107:0] stat_windows;

  // Reset synchronizers
  pec_reset_sync u_clk_rst_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .raw_reset_n (rst_n),
    .reset_n     (clk_rst_n)
  );

  pec_reset_sync u_clk_srst_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .raw_reset_n (srst_n),
    .reset_n     (clk_srst_n)
  );

  pec_reset_sync u_sclk_srst_sync (
    .clk         (sclk),
    .test_mode   (test_mode),
    .raw_reset_n (srst_n),
    .reset_n     (sclk_srst_n)
  );

  pec_reset_sync u_sclk_rst_sync (
    .clk         (sclk),
    .test_mode   (test_mode),
    .raw_reset_n (rst_n),
    .reset_n     (sclk_rst_n)
  );

  pec_reset_sync u_aclk_aresetn_sync (
    .clk         (aclk),
    .test_mode   (test_mode),
    .raw_reset_n (aresetn),
    .reset_n     (aclk_aresetn)
  );

  pec_reset_sync u_aclk_srst_sync (
    .clk         (aclk),
    .test_mode   (test_mode),
    .raw_reset_n (srst_n),
    .reset_n     (aclk_srst_n)
  );

  // Core readiness and the clk-side run flag
  always_ff @(posedge clk) begin
    if (!clk_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= init_done && (&stat_ready);
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n || !clk_srst_n)
      clk_run <= 1'b0;
    else
      clk_run <= core_ready && clk_sample_open;
  end

  // The clk and aclk sides leave an srst_n only after the sclk side has, so
  // that even a short pulse has cleared the sclk pointers and toggles first
  pec_sync u_clk_sample_open_sync (
    .clk     (clk),
    .reset_n (clk_srst_n),
    .d       (sclk_srst_n),
    .q       (clk_sample_open)
  );

  pec_sync u_aclk_sample_open_sync (
    .clk     (aclk),
    .reset_n (aclk_srst_n),
    .d       (sclk_srst_n),
    .q       (aclk_sample_open)
  );

  assign aclk_sample_reset_n = aclk_srst_n && aclk_sample_open;

  // sclk-side copy of the core state, one register for every sclk FIFO side
  pec_sync u_core_ready_sync (
    .clk     (sclk),
    .reset_n (sclk_rst_n),
    .d       (core_ready),
    .q       (sclk_core_ready)
  );

  always_ff @(posedge sclk) begin
    if (!sclk_rst_n)
      sclk_open <= 1'b0;
    else
      sclk_open <= sclk_core_ready;
  end

  assign sclk_run = sclk_open && sclk_srst_n;
  assign sclk_port_reset_n = sclk_rst_n && sclk_srst_n;

  // READY waits until the sclk side has opened, so a sample sent as soon as
  // software sees READY is never dropped
  pec_sync u_open_sync (
    .clk     (clk),
    .reset_n (clk_rst_n),
    .d       (sclk_open),
    .q       (clk_open)
  );

  assign status_ready = core_ready && clk_open;

  // West port and input FIFOs
  pec_ingress u_ingress (
    .scan_en         (scan_en),
    .sclk            (sclk),
    .srst_n          (srst_n),
    .sample_reset_n  (sclk_srst_n),
    .sclk_run        (sclk_run),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .adj_data        (adj_data),
    .adj_valid       (adj_valid),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .overflow_toggle (overflow_toggle),
    .clk             (clk),
    .clk_run         (clk_run),
    .pop             (pop),
    .ready           (fifo_ready),
    .data            (fifo_data)
  );

  // Frame sequencer and broadcast
  pec_frame u_frame (
    .scan_en            (scan_en),
    .clk                (clk),
    .reset_n            (clk_rst_n),
    .run                (clk_run),
    .fifo_ready         (fifo_ready),
    .fifo_data          (fifo_data),
    .pop                (pop),
    .reg_enable         (reg_enable),
    .reg_adapt          (reg_adapt),
    .reg_track          (reg_track),
    .reg_step           (reg_step),
    .reg_qscale         (reg_qscale),
    .reg_pfloor         (reg_pfloor),
    .reg_move_threshold (reg_move_threshold),
    .reg_hold_level     (reg_hold_level),
    .reg_dwell          (reg_dwell),
    .launch_frame       (launch_frame),
    .launch_ref         (launch_ref),
    .launch_adj         (launch_adj),
    .spine_frame        (spine_frame),
    .spine_ref          (spine_ref),
    .spine_adj          (spine_adj),
    .spine_rx           (spine_rx),
    .cfg_enable         (cfg_enable),
    .cfg_adapt          (cfg_adapt),
    .cfg_track          (cfg_track),
    .cfg_step           (cfg_step),
    .cfg_qscale         (cfg_qscale),
    .cfg_pfloor         (cfg_pfloor),
    .cfg_move_threshold (cfg_move_threshold),
    .cfg_hold_level     (cfg_hold_level),
    .cfg_dwell          (cfg_dwell)
  );

  // Reference power, shift and ok of frame n-2
  pec_refpower u_refpower (
    .clk          (clk),
    .reset_n      (clk_rst_n),
    .scan_en      (scan_en),
    .launch_frame (launch_frame),
    .launch_ref   (launch_ref),
    .launch_adj   (launch_adj),
    .step         (cfg_step),
    .pfloor       (cfg_pfloor),
    .init_done    (init_done),
    .shift_x      (spine_shift_x),
    .shift_a      (spine_shift_a),
    .ok_x         (spine_ok_x),
    .ok_a         (spine_ok_a)
  );

  // Leg reset pipeline
  always_ff @(posedge clk) begin
    spine_reset_n <= clk_rst_n;
  end

  // Registers beside the legs
  for (genvar leg = 0; leg < 4; leg++) begin : g_leg_port
    pec_top_leg_port u_port (
      .clk                    (clk),
      .reset_n                (clk_rst_n),
      .spine_reset_n          (spine_reset_n),
      .spine_frame            (spine_frame),
      .spine_ref              (spine_ref),
      .spine_adj              (spine_adj),
      .spine_rx               (spine_rx[24*leg +: 24]),
      .spine_shift_x          (spine_shift_x),
      .spine_shift_a          (spine_shift_a),
      .spine_ok_x             (spine_ok_x),
      .spine_ok_a             (spine_ok_a),
      .spine_enable           (cfg_enable[leg]),
      .spine_adapt            (cfg_adapt),
      .spine_track            (cfg_track),
      .spine_qscale           (cfg_qscale),
      .spine_move_threshold   (cfg_move_threshold),
      .spine_hold_level       (cfg_hold_level),
      .spine_dwell            (cfg_dwell),
      .spine_snap_request     (snap_request),
      .leg_rst_n              (leg_rst_n[leg]),
      .leg_in_frame           (leg_in_frame[leg]),
      .leg_in_ref             (leg_in_ref[24*leg +: 24]),
      .leg_in_adj             (leg_in_adj[24*leg +: 24]),
      .leg_in_rx              (leg_in_rx[24*leg +: 24]),
      .leg_in_shift_x         (leg_in_shift_x[5*leg +: 5]),
      .leg_in_shift_a         (leg_in_shift_a[5*leg +: 5]),
      .leg_in_ok_x            (leg_in_ok_x[leg]),
      .leg_in_ok_a            (leg_in_ok_a[leg]),
      .leg_cfg_enable         (leg_cfg_enable[leg]),
      .leg_cfg_adapt          (leg_cfg_adapt[leg]),
      .leg_cfg_track          (leg_cfg_track[leg]),
      .leg_cfg_qscale         (leg_cfg_qscale[4*leg +: 4]),
      .leg_cfg_move_threshold (leg_cfg_move_threshold[20*leg +: 20]),
      .leg_cfg_hold_level     (leg_cfg_hold_level[20*leg +: 20]),
      .leg_cfg_dwell          (leg_cfg_dwell[4*leg +: 4]),
      .leg_cfg_snap_request   (leg_cfg_snap_request[leg]),
      .leg_out_valid          (leg_out_valid[leg]),
      .leg_out_data           (leg_out_data[24*leg +: 24]),
      .leg_snap_valid         (leg_snap_valid[leg]),
      .leg_snap_data          (leg_snap_data[32*leg +: 32]),
      .leg_stat_ready         (leg_stat_ready[leg]),
      .leg_stat_windows       (leg_stat_windows[27*leg +: 27]),
      .out_valid              (out_valid[leg]),
      .out_data               (out_data[24*leg +: 24]),
      .snap_valid             (snap_valid[leg]),
      .snap_data              (snap_data[32*leg +: 32]),
      .stat_ready             (stat_ready[leg]),
      .stat_windows           (stat_windows[27*leg +: 27])
    );
  end

  // Legs
  pec_leg u_leg0 (
    .clk                (clk),
    .rst_n              (leg_rst_n[0]),
    .in_frame           (leg_in_frame[0]),
    .in_ref             (leg_in_ref[24*0 +: 24]),
    .in_adj             (leg_in_adj[24*0 +: 24]),
    .in_rx              (leg_in_rx[24*0 +: 24]),
    .in_shift_x         (leg_in_shift_x[5*0 +: 5]),
    .in_shift_a         (leg_in_shift_a[5*0 +: 5]),
    .in_ok_x            (leg_in_ok_x[0]),
    .in_ok_a            (leg_in_ok_a[0]),
    .cfg_enable         (leg_cfg_enable[0]),
    .cfg_adapt          (leg_cfg_adapt[0]),
    .cfg_track          (leg_cfg_track[0]),
    .cfg_qscale         (leg_cfg_qscale[4*0 +: 4]),
    .cfg_move_threshold (leg_cfg_move_threshold[20*0 +: 20]),
    .cfg_hold_level     (leg_cfg_hold_level[20*0 +: 20]),
    .cfg_dwell          (leg_cfg_dwell[4*0 +: 4]),
    .cfg_snap_request   (leg_cfg_snap_request[0]),
    .out_valid          (leg_out_valid[0]),
    .out_data           (leg_out_data[24*0 +: 24]),
    .snap_valid         (leg_snap_valid[0]),
    .snap_data          (leg_snap_data[32*0 +: 32]),
    .stat_ready         (leg_stat_ready[0]),
    .stat_windows       (leg_stat_windows[27*0 +: 27]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8*0 +: 8]),
    .scan_out           (scan_out[8*0 +: 8])
  );

  pec_leg u_leg1 (
    .clk                (clk),
    .rst_n              (leg_rst_n[1]),
    .in_frame           (leg_in_frame[1]),
    .in_ref             (leg_in_ref[24*1 +: 24]),
    .in_adj             (leg_in_adj[24*1 +: 24]),
    .in_rx              (leg_in_rx[24*1 +: 24]),
    .in_shift_x         (leg_in_shift_x[5*1 +: 5]),
    .in_shift_a         (leg_in_shift_a[5*1 +: 5]),
    .in_ok_x            (leg_in_ok_x[1]),
    .in_ok_a            (leg_in_ok_a[1]),
    .cfg_enable         (leg_cfg_enable[1]),
    .cfg_adapt          (leg_cfg_adapt[1]),
    .cfg_track          (leg_cfg_track[1]),
    .cfg_qscale         (leg_cfg_qscale[4*1 +: 4]),
    .cfg_move_threshold (leg_cfg_move_threshold[20*1 +: 20]),
    .cfg_hold_level     (leg_cfg_hold_level[20*1 +: 20]),
    .cfg_dwell          (leg_cfg_dwell[4*1 +: 4]),
    .cfg_snap_request   (leg_cfg_snap_request[1]),
    .out_valid          (leg_out_valid[1]),
    .out_data           (leg_out_data[24*1 +: 24]),
    .snap_valid         (leg_snap_valid[1]),
    .snap_data          (leg_snap_data[32*1 +: 32]),
    .stat_ready         (leg_stat_ready[1]),
    .stat_windows       (leg_stat_windows[27*1 +: 27]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8*1 +: 8]),
    .scan_out           (scan_out[8*1 +: 8])
  );

  pec_leg u_leg2 (
    .clk                (clk),
    .rst_n              (leg_rst_n[2]),
    .in_frame           (leg_in_frame[2]),
    .in_ref             (leg_in_ref[24*2 +: 24]),
    .in_adj             (leg_in_adj[24*2 +: 24]),
    .in_rx              (leg_in_rx[24*2 +: 24]),
    .in_shift_x         (leg_in_shift_x[5*2 +: 5]),
    .in_shift_a         (leg_in_shift_a[5*2 +: 5]),
    .in_ok_x            (leg_in_ok_x[2]),
    .in_ok_a            (leg_in_ok_a[2]),
    .cfg_enable         (leg_cfg_enable[2]),
    .cfg_adapt          (leg_cfg_adapt[2]),
    .cfg_track          (leg_cfg_track[2]),
    .cfg_qscale         (leg_cfg_qscale[4*2 +: 4]),
    .cfg_move_threshold (leg_cfg_move_threshold[20*2 +: 20]),
    .cfg_hold_level     (leg_cfg_hold_level[20*2 +: 20]),
    .cfg_dwell          (leg_cfg_dwell[4*2 +: 4]),
    .cfg_snap_request   (leg_cfg_snap_request[2]),
    .out_valid          (leg_out_valid[2]),
    .out_data           (leg_out_data[24*2 +: 24]),
    .snap_valid         (leg_snap_valid[2]),
    .snap_data          (leg_snap_data[32*2 +: 32]),
    .stat_ready         (leg_stat_ready[2]),
    .stat_windows       (leg_stat_windows[27*2 +: 27]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8*2 +: 8]),
    .scan_out           (scan_out[8*2 +: 8])
  );

  pec_leg u_leg3 (
    .clk                (clk),
    .rst_n              (leg_rst_n[3]),
    .in_frame           (leg_in_frame[3]),
    .in_ref             (leg_in_ref[24*3 +: 24]),
    .in_adj             (leg_in_adj[24*3 +: 24]),
    .in_rx              (leg_in_rx[24*3 +: 24]),
    .in_shift_x         (leg_in_shift_x[5*3 +: 5]),
    .in_shift_a         (leg_in_shift_a[5*3 +: 5]),
    .in_ok_x            (leg_in_ok_x[3]),
    .in_ok_a            (leg_in_ok_a[3]),
    .cfg_enable         (leg_cfg_enable[3]),
    .cfg_adapt          (leg_cfg_adapt[3]),
    .cfg_track          (leg_cfg_track[3]),
    .cfg_qscale         (leg_cfg_qscale[4*3 +: 4]),
    .cfg_move_threshold (leg_cfg_move_threshold[20*3 +: 20]),
    .cfg_hold_level     (leg_cfg_hold_level[20*3 +: 20]),
    .cfg_dwell          (leg_cfg_dwell[4*3 +: 4]),
    .cfg_snap_request   (leg_cfg_snap_request[3]),
    .out_valid          (leg_out_valid[3]),
    .out_data           (leg_out_data[24*3 +: 24]),
    .snap_valid         (leg_snap_valid[3]),
    .snap_data          (leg_snap_data[32*3 +: 32]),
    .stat_ready         (leg_stat_ready[3]),
    .stat_windows       (leg_stat_windows[27*3 +: 27]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8*3 +: 8]),
    .scan_out           (scan_out[8*3 +: 8])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // East port and output FIFOs
  pec_egress u_egress (
    .scan_en      (scan_en),
    .clk          (clk),
    .reset_n      (clk_rst_n),
    .clk_run      (clk_run),
    .launch_frame (launch_frame),
    .leg_valid    (out_valid),
    .leg_data     (out_data),
    .sclk         (sclk),
    .sclk_run     (sclk_run),
    .port_reset_n (sclk_port_reset_n),
    .cancel_data  (cancel_data),
    .cancel_valid (cancel_valid)
  );

  // Snapshot capture
  pec_snapshot u_snapshot (
    .scan_en      (scan_en),
    .clk          (clk),
    .reset_n      (clk_rst_n),
    .ready        (core_ready),
    .start        (snap_start),
    .request      (snap_request),
    .busy         (snap_busy),
    .count        (snap_count),
    .beat_valid   (snap_valid),
    .beat_data    (snap_data),
    .read_request (snap_read_request),
    .read_index   (snap_read_index),
    .read_valid   (snap_read_valid),
    .read_data    (snap_read_data)
  );

  // AXI4-Lite slave and register file
  pec_axi u_axi (
    .aclk           (aclk),
    .reset_n        (aclk_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  pec_regs u_regs (
    .aclk              (aclk),
    .reset_n           (aclk_aresetn),
    .sample_reset_n    (aclk_sample_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .ctrl_enable       (reg_enable),
    .ctrl_adapt        (reg_adapt),
    .ctrl_track        (reg_track),
    .step              (reg_step),
    .qscale            (reg_qscale),
    .pfloor            (reg_pfloor),
    .move_threshold    (reg_move_threshold),
    .hold_level        (reg_hold_level),
    .dwell             (reg_dwell),
    .overflow_toggle   (overflow_toggle),
    .ready             (status_ready),
    .snap_busy         (snap_busy),
    .snap_count        (snap_count),
    .windows           (stat_windows),
    .snap_start        (snap_start),
    .snap_read_request (snap_read_request),
    .snap_read_index   (snap_read_index),
    .snap_read_valid   (snap_read_valid),
    .snap_read_data    (snap_read_data)
  );

endmodule
