// Spurrite-CFA macro top

module spurrite_cfa #(
  parameter int LANES = 2
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite clock and reset
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,

  // command bus, west
  input  logic        cmd_in_valid,
  input  logic [63:0] cmd_in_data,

  // command pass-through, east
  output logic        cmd_out_valid,
  output logic [63:0] cmd_out_data,

  // current stream, south
  output logic        cur_valid,
  input  logic        cur_ready,
  output logic        cur_last,
  output logic [63:0] cur_data,

  // AXI4-Lite slave, north
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // scan, south
  input  logic        scan_en,
  input  logic        test_mode,
  // Read by the chains once they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic           core_reset_n;
  logic           axi_reset_n;

  logic           cfg_enable;
  logic [1:0]     cfg_array;
  logic [31:0]    cfg_offset_x;
  logic [31:0]    cfg_offset_y;
  logic [27:0]    cfg_foot_x;
  logic [27:0]    cfg_foot_y;
  logic [23:0]    cfg_phase_gain;
  logic [15:0]    cfg_phase_offset;
  logic [31:0]    cfg_damping;

  logic           tbl_write;
  logic           tbl_fetch;
  logic [7:0]     tbl_coil;
  logic [63:0]    tbl_geometry;
  logic [255:0]   tbl_harmonic;
  logic [31:0]    tbl_limits;
  logic [63:0]    tbl_geometry_rdata;
  logic [255:0]   tbl_harmonic_rdata;
  logic [31:0]    tbl_limits_rdata;

  logic           alloc_start;
  logic           alloc_done;
  logic           busy;
  logic           flag_overrun;
  logic           flag_incomplete;
  logic           flag_fault;
  logic           flag_saturated;
  logic [19:0]    sat_count;

  logic [31:0]    work_x;
  logic [31:0]    work_y;
  logic [23:0]    work_rz;
  logic [143:0]   work_wrench;
  logic [31:0]    work_offset_x;
  logic [31:0]    work_offset_y;
  logic [27:0]    work_foot_x;
  logic [27:0]    work_foot_y;
  logic [23:0]    work_phase_gain;
  logic [15:0]    work_phase_offset;
  logic [31:0]    work_damping;
  logic [1:0]     work_array;

  logic           pose_valid;
  logic [34:0]    pose_px;
  logic [34:0]    pose_py;
  logic [31:0]    pose_sn;
  logic [31:0]    pose_cm;
  logic [10:0]    pose_bc;
  logic [10:0]    pose_br;

  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       disp_valid;
  logic [LANES*96-1:0]    disp_data;
  logic                   sel_done;
  logic [5:0]             sel_count;

  logic [LANES-1:0]       lane_done;
  logic [LANES*162-1:0]   lane_partial;
  logic [LANES-1:0]       bp_valid;
  logic [LANES*51-1:0]    bp_acc;
  logic [LANES*8-1:0]     bp_coil;
  logic [LANES-1:0]       bp_take;

  logic           gram_beat_valid;
  logic [2:0]     gram_beat;
  logic           gram_valid;
  logic [2:0]     gram_index;
  logic [161:0]   gram_data;

  logic           y_valid;
  logic [149:0]   y_mant;
  logic [7:0]     y_exp;
  logic           y_fault;

  // Synchronize the resets
  cfa_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  cfa_reset_sync u_axi_reset_sync (
    .clk         (s_axi_aclk),
    .reset_n_in  (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // Registers and tables
  cfa_axi u_axi (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .s_axi_aclk         (s_axi_aclk),
    .axi_reset_n        (axi_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .busy               (busy),
    .flag_overrun       (flag_overrun),
    .flag_incomplete    (flag_incomplete),
    .flag_fault         (flag_fault),
    .flag_saturated     (flag_saturated),
    .alloc_done         (alloc_done),
    .sat_count          (sat_count),
    .cfg_enable         (cfg_enable),
    .cfg_array          (cfg_array),
    .cfg_offset_x       (cfg_offset_x),
    .cfg_offset_y       (cfg_offset_y),
    .cfg_foot_x         (cfg_foot_x),
    .cfg_foot_y         (cfg_foot_y),
    .cfg_phase_gain     (cfg_phase_gain),
    .cfg_phase_offset   (cfg_phase_offset),
    .cfg_damping        (cfg_damping),
    .tbl_write          (tbl_write),
    .tbl_fetch          (tbl_fetch),
    .tbl_coil           (tbl_coil),
    .tbl_geometry       (tbl_geometry),
    .tbl_harmonic       (tbl_harmonic),
    .tbl_limits         (tbl_limits),
    .tbl_geometry_rdata (tbl_geometry_rdata),
    .tbl_harmonic_rdata (tbl_harmonic_rdata),
    .tbl_limits_rdata   (tbl_limits_rdata)
  );

  // Command bus
  cfa_cmd u_cmd (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .cmd_in_valid      (cmd_in_valid),
    .cmd_in_data       (cmd_in_data),
    .cmd_out_valid     (cmd_out_valid),
    .cmd_out_data      (cmd_out_data),
    .cfg_enable        (cfg_enable),
    .cfg_array         (cfg_array),
    .cfg_offset_x      (cfg_offset_x),
    .cfg_offset_y      (cfg_offset_y),
    .cfg_foot_x        (cfg_foot_x),
    .cfg_foot_y        (cfg_foot_y),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_phase_offset  (cfg_phase_offset),
    .cfg_damping       (cfg_damping),
    .alloc_done        (alloc_done),
    .alloc_start       (alloc_start),
    .busy              (busy),
    .work_x            (work_x),
    .work_y            (work_y),
    .work_rz           (work_rz),
    .work_wrench       (work_wrench),
    .work_offset_x     (work_offset_x),
    .work_offset_y     (work_offset_y),
    .work_foot_x       (work_foot_x),
    .work_foot_y       (work_foot_y),
    .work_phase_gain   (work_phase_gain),
    .work_phase_offset (work_phase_offset),
    .work_damping      (work_damping),
    .work_array        (work_array),
    .flag_overrun      (flag_overrun),
    .flag_incomplete   (flag_incomplete)
  );

  // Pose
  cfa_pose u_pose (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .alloc_start   (alloc_start),
    .work_x        (work_x),
    .work_y        (work_y),
    .work_rz       (work_rz),
    .work_offset_x (work_offset_x),
    .work_offset_y (work_offset_y),
    .pose_valid    (pose_valid),
    .pose_px       (pose_px),
    .pose_py       (pose_py),
    .pose_sn       (pose_sn),
    .pose_cm       (pose_cm),
    .pose_bc       (pose_bc),
    .pose_br       (pose_br)
  );

  // Coil selection
  cfa_select #(
    .LANES (LANES)
  ) u_select (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .alloc_start        (alloc_start),
    .pose_valid         (pose_valid),
    .pose_px            (pose_px),
    .pose_py            (pose_py),
    .pose_sn            (pose_sn),
    .pose_cm            (pose_cm),
    .pose_bc            (pose_bc),
    .pose_br            (pose_br),
    .work_foot_x        (work_foot_x),
    .work_foot_y        (work_foot_y),
    .lane_ready         (lane_ready),
    .tbl_write          (tbl_write),
    .tbl_fetch          (tbl_fetch),
    .tbl_coil           (tbl_coil),
    .tbl_geometry       (tbl_geometry),
    .tbl_harmonic       (tbl_harmonic),
    .tbl_geometry_rdata (tbl_geometry_rdata),
    .tbl_harmonic_rdata (tbl_harmonic_rdata),
    .disp_valid         (disp_valid),
    .disp_data          (disp_data),
    .sel_done           (sel_done),
    .sel_count          (sel_count)
  );

  // Coil lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    cfa_lane #(
      .LANE_INDEX (lane),
      .LANES      (LANES)
    ) u_unit (
      .clk               (clk),
      .core_reset_n      (core_reset_n),
      .scan_en           (scan_en),
      .alloc_start       (alloc_start),
      .disp_valid        (disp_valid[lane]),
      .disp_data         (disp_data[96 * lane +: 96]),
      .sel_done          (sel_done),
      .sel_count         (sel_count),
      .work_phase_gain   (work_phase_gain),
      .work_phase_offset (work_phase_offset),
      .gram_beat_valid   (gram_beat_valid),
      .gram_beat         (gram_beat),
      .y_valid           (y_valid),
      .y_mant            (y_mant),
      .y_exp             (y_exp),
      .bp_take           (bp_take[lane]),
      .lane_ready        (lane_ready[lane]),
      .lane_done         (lane_done[lane]),
      .lane_partial      (lane_partial[162 * lane +: 162]),
      .bp_valid          (bp_valid[lane]),
      .bp_acc            (bp_acc[51 * lane +: 51]),
      .bp_coil           (bp_coil[8 * lane +: 8])
    );
  end

  // Gram reduction
  cfa_gram #(
    .LANES (LANES)
  ) u_gram (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .alloc_start     (alloc_start),
    .lane_done       (lane_done),
    .lane_partial    (lane_partial),
    .gram_beat_valid (gram_beat_valid),
    .gram_beat       (gram_beat),
    .gram_valid      (gram_valid),
    .gram_index      (gram_index),
    .gram_data       (gram_data)
  );

  // Solver
  cfa_solver u_solver (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .alloc_start  (alloc_start),
    .gram_valid   (gram_valid),
    .gram_index   (gram_index),
    .gram_data    (gram_data),
    .work_wrench  (work_wrench),
    .work_damping (work_damping),
    .y_valid      (y_valid),
    .y_mant       (y_mant),
    .y_exp        (y_exp),
    .y_fault      (y_fault)
  );

  // Current output
  cfa_output #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .alloc_start      (alloc_start),
    .sel_done         (sel_done),
    .sel_count        (sel_count),
    .work_array       (work_array),
    .y_valid          (y_valid),
    .y_fault          (y_fault),
    .y_exp            (y_exp),
    .bp_valid         (bp_valid),
    .bp_acc           (bp_acc),
    .bp_coil          (bp_coil),
    .cur_ready        (cur_ready),
    .tbl_write        (tbl_write),
    .tbl_fetch        (tbl_fetch),
    .tbl_coil         (tbl_coil),
    .tbl_limits       (tbl_limits),
    .bp_take          (bp_take),
    .cur_valid        (cur_valid),
    .cur_last         (cur_last),
    .cur_data         (cur_data),
    .alloc_done       (alloc_done),
    .flag_fault       (flag_fault),
    .flag_saturated   (flag_saturated),
    .sat_count        (sat_count),
    .tbl_limits_rdata (tbl_limits_rdata)
  );

  // Tie off the chain outputs until the flow stitches the chains
  assign scan_out = '0;

endmodule
