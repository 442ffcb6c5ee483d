// Integer to FP32 conversion

module cfa_fp_from_int (
  input  logic        clk,
  input  logic [53:0] value,
  output logic [31:0] result
);

  // Take the magnitude and count its leading zeros
  logic [53:0] magnitude;
  logic [5:0]  leading_zeros;

  assign magnitude = value[53] ? 54'd0 - value : value;

  always_comb begin
    leading_zeros = 6'd54;
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 6'(53 - bit_index);
      end
    end
  end

  // Stage 1 register
  logic [53:0] held_magnitude;
  logic [5:0]  held_zeros;
  logic        held_sign;

  always_ff @(posedge clk) begin
    held_magnitude <= magnitude;
    held_zeros     <= leading_zeros;
    held_sign      <= value[53];
  end

  // Normalize and round to nearest even
  // The sticky bit is taken from the magnitude with a mask that the zero count
  // sets, in parallel with the shift.
  logic [24:0] normalized;
  logic [53:0] sticky_mask;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign normalized = 25'((held_magnitude << held_zeros) >> 29);
  always_comb begin
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      sticky_mask[bit_index] = bit_index + int'(held_zeros) < 29;
    end
  end

  assign sticky     = (held_magnitude & sticky_mask) != 54'd0;
  assign round_up   = normalized[0] & (sticky | normalized[1]);
  assign rounded    = {1'b0, normalized[24:1]} + {24'd0, round_up};
  assign exponent   = 8'd180 - {2'b00, held_zeros} + {7'd0, rounded[24]};

  always_comb begin
    if (held_zeros == 6'd54) begin
      result = 32'd0;
    end else begin
      result = {held_sign, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
