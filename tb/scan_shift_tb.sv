// Scan shift through every chain

`timescale 1ns/1ps
module scan_shift_tb;
  `include "scan_chains.svh"

  // Shift long enough to bring more than a chain length of pattern out of the longest chain
  localparam int Margin = 64;
  localparam int CycleCount = 2 * ChainLongest + Margin;
  localparam real HalfPeriod = 12.5;

  logic clk = 1'b0;
  logic s_axi_aclk;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic cmd_in_valid = 1'b0;
  logic [63:0] cmd_in_data = '0;
  logic cmd_out_valid;
  logic [63:0] cmd_out_data;
  logic cur_valid;
  logic cur_ready = 1'b0;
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
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bit pattern [ChainCount][CycleCount];
  int observed [ChainCount];
  int compared [ChainCount];
  int mismatches [ChainCount];
  int unknowns [ChainCount];

  spurrite_cfa dut (.*);

  // Drive both clocks from the 40 MHz shift clock
  always #(HalfPeriod) clk = ~clk;
  assign s_axi_aclk = clk;

  // Fill each chain's pattern from its own xorshift generator
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < ChainCount; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < CycleCount; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // Compare scan_out after a number of shift edges with the bit shifted in a chain length earlier
  task automatic check_outputs(input int edges);
    logic value;
    logic expected;
    for (int chain = 0; chain < ChainCount; chain++) begin
      value = scan_out[chain];
      if (observed[chain] < 0 && !$isunknown(value)) observed[chain] = edges;
      if (edges < ChainLength[chain]) continue;
      compared[chain]++;
      expected = pattern[chain][edges - ChainLength[chain]] ^ ChainInverted[chain];
      if ($isunknown(value)) begin
        if (unknowns[chain] < 3) $display("scan shift: chain %0d unknown after %0d edges", chain, edges);
        unknowns[chain]++;
      end else if (value !== expected) begin
        if (mismatches[chain] < 3) begin
          $display("scan shift: chain %0d gave %b after %0d edges, expected %b", chain, value, edges, expected);
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    int failed;
    string verdict;
    string length;
    make_patterns();
    for (int chain = 0; chain < ChainCount; chain++) begin
      observed[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", ChainCount, ChainLongest, CycleCount);

    // Sample scan_out and drive scan_in in the low phase, ahead of each rising edge
    #(HalfPeriod / 2);
    for (int edges = 0; edges < CycleCount; edges++) begin
      if (edges > 0) @(negedge clk);
      check_outputs(edges);
      for (int chain = 0; chain < ChainCount; chain++) begin
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 1000 == 0) $display("scan shift: %0d of %0d cycles", edges, CycleCount);
    end

    // Judge each chain by its first known output and its returned pattern
    failed = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      verdict = "ok";
      if (observed[chain] != ChainLength[chain]) verdict = "FAIL length";
      else if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] == 0) verdict = "FAIL pattern";
      if (verdict != "ok") failed++;
      length = observed[chain] < 0 ? "none" : $sformatf("%0d", observed[chain]);
      $display("scan shift: chain %0d from scan_in[%0d], traced %0d flops, observed %s, %0d bits compared, %0d mismatches, %0d unknown, %s",
               chain, ChainSource[chain], ChainLength[chain], length, compared[chain], mismatches[chain],
               unknowns[chain], verdict);
    end
    if (failed == 0) begin
      $display("scan shift: PASS every chain returned its pattern after exactly its traced length");
    end else begin
      $error("scan shift: FAIL %0d of %0d chains", failed, ChainCount);
    end
    $finish;
  end
endmodule
