// Clock-edge clears of the AXI slave

// The request flops that the core domain reads, and the core's activity flag, must clear at a clock edge and
// never at the edge at which their synchronized reset falls. Bound into the RTL of the slave by tb/run.sh.
module cfa_axi_clear_check (
  input logic clk,
  input logic s_axi_aclk,
  input logic core_reset_n,
  input logic axi_reset_n,
  input logic core_active,
  input logic write_request,
  input logic read_request,
  input logic write_issue,
  input logic write_finish,
  input logic read_issue,
  input logic read_finish
);

  logic core_reset_before = 1'b0;
  logic axi_reset_before = 1'b0;
  logic write_expected;
  logic read_expected;

  // In the first cycle of a core reset the flag still holds the value it took at the edge
  always @(posedge clk) begin
    if (core_reset_before && !core_reset_n && core_active !== 1'b1) begin
      $display("BENCH FAIL %0t core_active cleared at the edge at which the core reset fell", $time);
      $error("core_active cleared at the edge of the reset");
    end
    core_reset_before <= core_reset_n;
  end

  // In the first cycle of an AXI reset the requests hold the values their own logic gave them at that edge
  always @(posedge s_axi_aclk) begin
    if (axi_reset_before && !axi_reset_n && (write_request !== write_expected || read_request !== read_expected)) begin
      $display("BENCH FAIL %0t a request cleared at the edge at which the AXI reset fell: write %b (expected %b), read %b (expected %b)",
               $time, write_request, write_expected, read_request, read_expected);
      $error("request cleared at the edge of the reset");
    end
    axi_reset_before <= axi_reset_n;
    write_expected <= write_request ? !write_finish : write_issue;
    read_expected <= read_request ? !read_finish : read_issue;
  end

endmodule

bind cfa_axi cfa_axi_clear_check u_clear_check (.*);
