// Split multiplier, first stage

module cfa_lane_split_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int LOW_WIDTH = 12
) (
  input  logic                                        clk,
  input  logic                                        enable,
  input  logic signed [A_WIDTH-1:0]                   multiplicand,
  input  logic signed [B_WIDTH-1:0]                   multiplier,
  output logic signed [A_WIDTH+LOW_WIDTH-1:0]         partial_low,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] partial_high
);

  logic signed [LOW_WIDTH:0]           multiplier_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] multiplier_high;

  // Take the low slice as unsigned and the high slice with the sign
  assign multiplier_low = {1'b0, multiplier[LOW_WIDTH-1:0]};
  assign multiplier_high = multiplier[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_low <= multiplicand * multiplier_low;
      partial_high <= multiplicand * multiplier_high;
    end
  end

endmodule
