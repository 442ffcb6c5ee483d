// Gram product and rotating partial sums

module cfa_lane_gram_chain (
  input  logic                    clk,
  input  logic                    product_clk,
  input  logic                    chain_clk,
  input  logic                    product_enable,
  input  logic                    fresh,
  input  logic signed [23:0]      operand_a,
  input  logic signed [24:0]      operand_b,
  output logic signed [36:0]      partial_low,
  output logic signed [35:0]      partial_high,
  output logic [6:0][53:0]        entry
);

  logic signed [53:0] previous;
  logic signed [53:0] product;

  cfa_lane_split_multiplier #(
    .A_WIDTH   (24),
    .B_WIDTH   (25),
    .LOW_WIDTH (13)
  ) u_multiplier (
    .clk          (clk),
    .enable       (product_enable),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .partial_low  (partial_low),
    .partial_high (partial_high)
  );

  // Sum the two partial products
  always_ff @(posedge product_clk) begin
    product <= 54'(partial_low) + (54'(partial_high) <<< 13);
  end

  // Add the product to the oldest sum and rotate it to the front
  // The chain clock runs only in the seven cycles after a coil's products, so every
  // sum returns to its own position after each coil.
  assign previous = fresh ? 54'sd0 : $signed(entry[6]);

  always_ff @(posedge chain_clk) begin
    entry[0] <= previous + product;
    for (int position = 1; position < 7; position++) begin
      entry[position] <= entry[position - 1];
    end
  end

endmodule
