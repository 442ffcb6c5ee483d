// FP32 reciprocal

module cfa_fp_recip (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        start,
  input  logic [31:0] divisor,
  input  logic [2:0]  forward_enable,
  output logic        done,
  output logic [31:0] result,
  output logic [2:0][31:0] forward
);

  // Unpack and classify the divisor
  logic        divisor_zero;
  logic        divisor_max;
  logic        power_of_two;
  logic [23:0] mantissa;

  assign divisor_zero = divisor[30:23] == 8'd0;
  assign divisor_max  = divisor[30:23] == 8'hFF;
  assign power_of_two = divisor[22:0] == 23'd0;
  assign mantissa     = {1'b1, divisor[22:0]};

  // Sequence one setup, five iterations and the rounding cycle
  logic [2:0] count;
  logic       busy;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy  <= 1'b0;
      count <= 3'd0;
      done  <= 1'b0;
    end else begin
      done <= busy & (count == 3'd5);
      if (start) begin
        busy  <= 1'b1;
        count <= 3'd0;
      end else if (busy) begin
        count <= count + 3'd1;
        if (count == 3'd5) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // First two digits by constant compares
  // floor(2^28 / m) - 16 counts the bounds floor(2^28 / (16 + k)) that m does
  // not exceed, so the setup cycle needs no remainder subtraction in series.
  // The bounds fall as k rises, so the compares form a thermometer code, and
  // the count is read off it with a tree of multiplexers.
  logic [15:1] below_bound;
  logic [3:0]  first_digits;
  logic [24:0] first_remainder;

  always_comb begin
    for (int k = 1; k < 16; k++) begin
      below_bound[k] = {5'd0, mantissa} <= 29'((29'd1 << 28) / 29'(16 + k));
    end
  end

  logic [3:2] digits_high;
  logic       digit_one;

  assign digits_high[3] = below_bound[8];
  assign digits_high[2] = digits_high[3] ? below_bound[12] : below_bound[4];
  assign digit_one      = below_bound[{digits_high, 2'b10}];
  assign first_digits   = {digits_high, digit_one, below_bound[{digits_high, digit_one, 1'b1}]};

  // Form 2^28 - (16 + digits) * m modulo 2^25, in which 2^28 vanishes. The
  // multiples for the upper two digit bits are prepared while the compares
  // settle, and the lower two bits choose among four differences.
  logic [3:0][24:0] upper_part;
  logic [3:0][24:0] lower_part;
  logic [24:0]      upper_chosen;
  logic [3:0][24:0] remainder_choice;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      upper_part[j] = 25'(28'd0 - {mantissa, 4'b0000} - 28'(j) * {2'b00, mantissa, 2'b00});
      lower_part[j] = 25'(25'(j) * {1'b0, mantissa});
    end
  end

  assign upper_chosen = upper_part[digits_high];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      remainder_choice[k] = upper_chosen - lower_part[k];
    end
  end

  assign first_remainder = remainder_choice[first_digits[1:0]];

  // Two radix-4 digits a cycle
  // The remainder stays below the divisor, so each digit is the count of the
  // multiples 1, 2 and 3 that four times the remainder reaches.
  logic [23:0] divisor_held;
  logic [25:0] divisor_triple;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [19:0] quotient_up;
  logic [19:0] quotient_low_up;
  logic [7:0]  exponent_held;
  logic        sign_held;
  logic        zero_held;
  logic        max_held;
  logic        nan_held;
  logic        exact_held;

  // The bits above the remainder are zero whenever a difference is kept
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [26:0] radix4_step(input logic [24:0] partial, input logic [23:0] d, input logic [25:0] d3);
    logic [26:0] shifted;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;
    shifted     = {partial, 2'b00};
    minus_one   = shifted - {3'b000, d};
    minus_two   = shifted - {2'b00, d, 1'b0};
    minus_three = shifted - {1'b0, d3};
    if (!minus_three[26]) begin
      radix4_step = {2'd3, minus_three[24:0]};
    end else if (!minus_two[26]) begin
      radix4_step = {2'd2, minus_two[24:0]};
    end else if (!minus_one[26]) begin
      radix4_step = {2'd1, minus_one[24:0]};
    end else begin
      radix4_step = {2'd0, shifted[24:0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [26:0] first_step;
  logic [26:0] second_step;
  logic [3:0]  new_digits;

  assign first_step  = radix4_step(remainder, divisor_held, divisor_triple);
  assign second_step = radix4_step(first_step[24:0], divisor_held, divisor_triple);
  assign new_digits  = {first_step[26:25], second_step[26:25]};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held    <= mantissa;
      divisor_triple  <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      remainder       <= first_remainder;
      quotient        <= {20'd0, first_digits};
      quotient_up     <= 20'd1;
      quotient_low_up <= (first_digits == 4'hF) ? 20'h10 : {16'd0, first_digits + 4'd1};
      exponent_held   <= divisor[30:23];
      sign_held       <= divisor[31];
      zero_held       <= divisor_zero;
      max_held        <= divisor_max;
      nan_held        <= divisor_max & ~power_of_two;
      exact_held      <= power_of_two;
    end else if (busy & (count != 3'd5)) begin
      remainder       <= second_step[24:0];
      quotient        <= {quotient[19:0], new_digits};
      quotient_up     <= quotient_low_up;
      quotient_low_up <= (new_digits == 4'hF) ? {quotient_low_up[15:0], 4'h0} : {quotient[15:0], new_digits + 4'd1};
    end
  end

  // Round the quotient 1.q[23:1] with guard q[0]
  // Only a power of two could carry out of the mantissa, and it takes its own
  // path. quotient_low_up follows quotient[19:0] + 1 as the digits shift in,
  // and quotient_up takes it on each shift, so it holds quotient[23:4] + 1. The
  // rounding then only adds into the lowest three bits and chooses the upper ones.
  logic        round_up;
  logic        low_carry;
  logic [22:0] rounded;
  logic [8:0]  biased;
  logic [31:0] packed_result;

  assign round_up  = quotient[0] & ((remainder != 25'd0) | quotient[1]);
  assign low_carry = round_up & (&quotient[3:1]);
  assign rounded   = {low_carry ? quotient_up : quotient[23:4], quotient[3:1] + {2'd0, round_up}};
  assign biased    = exact_held ? 9'd254 - {1'b0, exponent_held} : 9'd253 - {1'b0, exponent_held};

  always_comb begin
    if (nan_held) begin
      packed_result = 32'h7FC0_0000;
    end else if (max_held) begin
      packed_result = {sign_held, 31'd0};
    end else if (zero_held) begin
      packed_result = {sign_held, 31'h7F80_0000};
    end else if (biased[8] | (biased == 9'd0)) begin
      packed_result = {sign_held, 31'd0};
    end else if (exact_held) begin
      packed_result = {sign_held, biased[7:0], 23'd0};
    end else begin
      packed_result = {sign_held, biased[7:0], rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (busy & (count == 3'd5)) begin
      result <= packed_result;
    end
  end

  // Copy the result for each operand port that takes it as it appears
  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      forward[port] <= (forward_enable[port] & busy & (count == 3'd5)) ? packed_result : 32'd0;
    end
  end

endmodule
