// FP32 fused multiply-add

module cfa_fp_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate,
  input  logic [2:0]  forward_enable,
  output logic [31:0] result,
  output logic [31:0] selection,
  output logic [31:0] pivot,
  output logic [2:0][31:0] forward
);

  // Unpack with denormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_max;
  logic        b_max;
  logic        c_max;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign c_zero = c[30:23] == 8'd0;
  assign a_max  = a[30:23] == 8'hFF;
  assign b_max  = b[30:23] == 8'hFF;
  assign c_max  = c[30:23] == 8'hFF;
  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Classify special operands
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic product_inf;
  logic product_sign;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign a_nan        = a_max & (a[22:0] != 23'd0);
  assign b_nan        = b_max & (b[22:0] != 23'd0);
  assign c_nan        = c_max & (c[22:0] != 23'd0);
  assign product_inf  = (a_max & ~a_nan) | (b_max & ~b_nan);
  assign product_sign = a[31] ^ b[31] ^ negate;

  always_comb begin
    special_nan  = a_nan | b_nan | c_nan;
    special_inf  = 1'b0;
    special_sign = product_sign;
    if (product_inf) begin
      if (a_zero | b_zero | (c_max & (c[31] != product_sign))) begin
        special_nan = 1'b1;
      end
      special_inf = 1'b1;
    end else if (c_max) begin
      special_inf  = 1'b1;
      special_sign = c[31];
    end
  end

  // Align the addend against the product
  // The window holds the product in bits 48:1 and a sticky bit in bit 0. An
  // addend more than 2 bits above the product is pinned at bits 74:51, which
  // leaves the rounded result unchanged.
  logic signed [10:0] addend_position;
  logic               use_addend_scale;
  logic        [6:0]  addend_shift;
  logic        [74:0] addend_window;
  logic        [23:0] sticky_mask;
  logic signed [10:0] base_exponent;
  logic               product_zero;

  assign product_zero     = a_zero | b_zero;
  assign addend_position  = $signed({3'b000, c[30:23]}) - $signed({3'b000, a[30:23]}) - $signed({3'b000, b[30:23]}) + 11'sd151;
  assign use_addend_scale = ~c_zero & (product_zero | (addend_position >= 11'sd51));

  always_comb begin
    if (use_addend_scale) begin
      addend_shift = 7'd0;
    end else if (addend_position < -11'sd24) begin
      addend_shift = 7'd75;
    end else begin
      addend_shift = 7'(11'sd51 - addend_position);
    end
  end

  // Mark the addend bits that fall into the sticky position or below
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      sticky_mask[bit_index] = (32'(bit_index) + 32'd51) <= 32'(addend_shift);
    end
  end

  always_comb begin
    addend_window    = {c_mant, 51'd0} >> addend_shift;
    addend_window[0] = (c_mant & sticky_mask) != 24'd0;
  end

  assign base_exponent = use_addend_scale ? $signed({3'b000, c[30:23]}) + 11'sd1
                                          : $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd99;

  // Stage 1: half products and aligned addend
  logic        [35:0] s1_product_low;
  logic        [35:0] s1_product_high;
  logic        [74:0] s1_addend;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic signed [10:0] s1_exponent;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_special_sign;

  always_ff @(posedge clk) begin
    s1_product_low  <= a_mant * b_mant[11:0];
    s1_product_high <= a_mant * b_mant[23:12];
    s1_addend       <= addend_window;
    s1_subtract     <= product_sign ^ c[31];
    s1_product_sign <= product_sign;
    s1_addend_sign  <= c[31];
    s1_exponent     <= base_exponent;
    s1_nan          <= special_nan;
    s1_inf          <= special_inf;
    s1_special_sign <= special_sign;
  end

  // Add or subtract in the window, keeping the magnitude
  logic [76:0] product_window;
  logic [76:0] addend_wide;
  logic [76:0] sum_forward;
  logic [75:0] sum_reverse;

  assign product_window = {40'd0, s1_product_low, 1'b0} + {28'd0, s1_product_high, 13'd0};
  assign addend_wide    = {2'b00, s1_addend};
  assign sum_forward    = s1_subtract ? addend_wide - product_window : addend_wide + product_window;
  assign sum_reverse    = product_window[75:0] - addend_wide[75:0];

  // Stage 2: magnitude and sign
  logic        [75:0] s2_magnitude;
  logic               s2_sign;
  logic signed [10:0] s2_exponent;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_special_sign;

  always_ff @(posedge clk) begin
    if (s1_subtract & sum_forward[76]) begin
      s2_magnitude <= sum_reverse;
      s2_sign      <= s1_product_sign;
    end else begin
      s2_magnitude <= sum_forward[75:0];
      s2_sign      <= s1_addend_sign;
    end
    s2_exponent     <= s1_exponent;
    s2_nan          <= s1_nan;
    s2_inf          <= s1_inf;
    s2_special_sign <= s1_special_sign;
  end

  // Count leading zeros and normalize
  logic [6:0]  leading_zeros;
  logic [75:0] normalized;

  always_comb begin
    leading_zeros = 7'd76;
    for (int bit_index = 0; bit_index < 76; bit_index++) begin
      if (s2_magnitude[bit_index]) begin
        leading_zeros = 7'(75 - bit_index);
      end
    end
  end

  assign normalized = s2_magnitude << leading_zeros;

  // Stage 3: 24 bits, guard and sticky
  logic        [23:0] s3_mantissa;
  logic               s3_guard;
  logic               s3_sticky;
  logic               s3_zero;
  logic               s3_sign;
  logic signed [10:0] s3_exponent;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_special_sign;

  always_ff @(posedge clk) begin
    s3_mantissa     <= normalized[75:52];
    s3_guard        <= normalized[51];
    s3_sticky       <= normalized[50:0] != 51'd0;
    s3_zero         <= s2_magnitude == 76'd0;
    s3_sign         <= s2_sign;
    s3_exponent     <= s2_exponent - $signed({4'b0000, leading_zeros});
    s3_nan          <= s2_nan;
    s3_inf          <= s2_inf;
    s3_special_sign <= s2_special_sign;
  end

  // Round to nearest even, flush and saturate
  // A carry out of the rounding leaves the fraction zero, so only the exponent
  // needs it. Both exponents are tested while the fraction is incremented.
  logic               round_up;
  logic               carry;
  logic        [22:0] rounded;
  logic signed [10:0] exponent_up;
  logic               underflow;
  logic               overflow;
  logic        [7:0]  exponent_field;
  logic        [31:0] packed_result;

  assign round_up       = s3_guard & (s3_sticky | s3_mantissa[0]);
  assign carry          = round_up & (&s3_mantissa);
  assign rounded        = s3_mantissa[22:0] + {22'd0, round_up};
  assign exponent_up    = s3_exponent + 11'sd1;
  assign underflow      = carry ? (exponent_up <= 11'sd0) : (s3_exponent <= 11'sd0);
  assign overflow       = carry ? (exponent_up >= 11'sd255) : (s3_exponent >= 11'sd255);
  assign exponent_field = carry ? exponent_up[7:0] : s3_exponent[7:0];

  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_result = {s3_special_sign, 31'h7F80_0000};
    end else if (s3_zero | underflow) begin
      packed_result = {s3_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {s3_sign, 31'h7F80_0000};
    end else begin
      packed_result = {s3_sign, exponent_field, rounded[22:0]};
    end
  end

  // Stage 4: result register and its copies
  // The copies feed the operand selection and the reciprocal, so that their
  // paths do not share the net that runs over the working array. Each forward
  // copy holds the result only when the next issue takes it into that port.
  always_ff @(posedge clk) begin
    result    <= packed_result;
    selection <= packed_result;
    pivot     <= packed_result;
    for (int port = 0; port < 3; port++) begin
      forward[port] <= forward_enable[port] ? packed_result : 32'd0;
    end
  end

endmodule
