// Damping add on the diagonal

// Both operands are non-negative (a Gram diagonal and the damping register),
// so the sum needs no cancellation path.
module cfa_solver_damping (
  input  logic        clk,
  input  logic [30:0] diagonal,
  input  logic [30:0] damping,
  output logic [31:0] result
);

  // Order the operands by exponent
  logic        diagonal_zero;
  logic        diagonal_larger;
  logic [7:0]  large_exponent;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic [7:0]  distance;

  assign diagonal_zero   = diagonal[30:23] == 8'd0;
  assign diagonal_larger = diagonal[30:23] > damping[30:23];
  assign large_exponent  = diagonal_larger ? diagonal[30:23] : damping[30:23];
  assign large_mantissa  = diagonal_larger ? {1'b1, diagonal[22:0]} : {1'b1, damping[22:0]};
  assign small_mantissa  = diagonal_larger ? {1'b1, damping[22:0]} : {~diagonal_zero, diagonal[22:0] & {23{~diagonal_zero}}};
  assign distance        = diagonal_larger ? diagonal[30:23] - damping[30:23] : damping[30:23] - diagonal[30:23];

  // Align the smaller operand with three extra bits and a sticky bit
  logic [26:0] aligned;
  logic        sticky;
  logic [4:0]  shift;

  assign shift = distance > 8'd27 ? 5'd27 : distance[4:0];

  always_comb begin
    aligned    = {small_mantissa, 3'b000} >> shift;
    sticky     = 1'b0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (32'(bit_index) + 32'd3 < 32'(shift)) begin
        sticky = sticky | small_mantissa[bit_index];
      end
    end
    aligned[0] = aligned[0] | sticky;
  end

  // Hold the aligned operands
  logic [7:0]  held_exponent;
  logic [23:0] held_mantissa;
  logic [26:0] held_aligned;

  always_ff @(posedge clk) begin
    held_exponent <= large_exponent;
    held_mantissa <= large_mantissa;
    held_aligned  <= aligned;
  end

  // Add, renormalize by one place and round to nearest even
  logic [27:0] sum;
  logic [23:0] mantissa;
  logic        guard;
  logic        rest;
  logic [24:0] rounded;
  logic [8:0]  exponent;

  assign sum = {1'b0, held_mantissa, 3'b000} + {1'b0, held_aligned};

  always_comb begin
    if (sum[27]) begin
      mantissa = sum[27:4];
      guard    = sum[3];
      rest     = sum[2:0] != 3'd0;
    end else begin
      mantissa = sum[26:3];
      guard    = sum[2];
      rest     = sum[1:0] != 2'd0;
    end
  end

  assign rounded  = {1'b0, mantissa} + {24'd0, guard & (rest | mantissa[0])};
  assign exponent = {1'b0, held_exponent} + {8'd0, sum[27]} + {8'd0, rounded[24]};

  always_comb begin
    if (exponent >= 9'd255) begin
      result = 32'h7F80_0000;
    end else begin
      result = {1'b0, exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
