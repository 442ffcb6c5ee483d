// Four-state reset check

`timescale 1ns/1ps
module fourstate_tb;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic cmd_in_valid = 1'b0;
  logic [63:0] cmd_in_data = '0;
  logic cmd_out_valid;
  logic [63:0] cmd_out_data;
  logic cur_valid;
  logic cur_ready = 1'b1;
  logic cur_last;
  logic [63:0] cur_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int unknown = 0;

  spurrite_cfa dut (.*);

  // Clocks with aligned rising edges
  always #3.125 clk = ~clk;
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  // Report each control output that is unknown
  task automatic check_outputs(input string when);
    logic [12:0] control;
    control = {cmd_out_valid, cur_valid, cur_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
               s_axi_arready, s_axi_rvalid, scan_out[0], s_axi_bresp, s_axi_rresp};
    if ($isunknown(control)) begin
      if (unknown < 4) $display("fourstate: unknown control output %b %s", control, when);
      unknown++;
    end
  endtask

  initial begin
    // Leave the resets off for the check's own failure test
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end

    // Hold both resets for their minimum length
    $display("fourstate: resets asserted");
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    $display("fourstate: resets released, checking outputs");
    repeat (64) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // Read the identification register once
    @(posedge s_axi_aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= 16'h0000;
    do @(posedge s_axi_aclk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge s_axi_aclk); while (!s_axi_rvalid);
    if (s_axi_rdata !== 32'h43464131) begin
      $display("fourstate: ID read %h", s_axi_rdata);
      unknown++;
    end
    repeat (32) begin
      @(negedge clk);
      check_outputs("after a register read");
    end

    if (unknown == 0) begin
      $display("fourstate: PASS no control output unknown after reset");
    end else begin
      $error("fourstate: FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $error("fourstate: FAIL watchdog");
    $finish;
  end
endmodule
