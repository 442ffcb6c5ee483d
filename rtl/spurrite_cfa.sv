// Spurrite-CFA macro top

module spurrite_cfa #(
  parameter int LANES = 4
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
