// Single-port SRAM wrapper

module cfa_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] macro_dout;
  logic             read_pending;
  logic [WIDTH-1:0] read_data;

  // BIST port tied off, A_DLY high as the datasheet asks
  generate
    if (WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (req),
        .A_WEN       (req & we),
        .A_REN       (req & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (req),
        .A_WEN       (req & we),
        .A_REN       (req & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end else if (WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (req),
        .A_WEN       (req & we),
        .A_REN       (req & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b0}})
      );
    end
  endgenerate

  // Mark the cycle after a read request
  always_ff @(posedge clk) begin
    read_pending <= req & ~we;
  end

  // Capture the macro output once per read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

  assign rdata = read_data;

endmodule
