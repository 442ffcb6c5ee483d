// FP32 reciprocal

module cfa_fp_recip (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] result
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
  logic [3:0]  first_digits;
  logic [24:0] first_remainder;

  always_comb begin
    first_digits = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if ({5'd0, mantissa} <= 29'((29'd1 << 28) / 29'(16 + k))) begin
        first_digits = first_digits + 4'd1;
      end
    end
  end

  assign first_remainder = 25'(29'h1000_0000 - {1'b0, mantissa, 4'b0000} - 29'(first_digits) * {5'd0, mantissa});

  // Two radix-4 digits a cycle
  // The remainder stays below the divisor, so each digit is the count of the
  // multiples 1, 2 and 3 that four times the remainder reaches.
  logic [23:0] divisor_held;
  logic [25:0] divisor_triple;
  logic [24:0] remainder;
  logic [23:0] quotient;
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

  assign first_step  = radix4_step(remainder, divisor_held, divisor_triple);
  assign second_step = radix4_step(first_step[24:0], divisor_held, divisor_triple);

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held   <= mantissa;
      divisor_triple <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      remainder      <= first_remainder;
      quotient       <= {20'd0, first_digits};
      exponent_held  <= divisor[30:23];
      sign_held      <= divisor[31];
      zero_held      <= divisor_zero;
      max_held       <= divisor_max;
      nan_held       <= divisor_max & ~power_of_two;
      exact_held     <= power_of_two;
    end else if (busy & (count != 3'd5)) begin
      remainder <= second_step[24:0];
      quotient  <= {quotient[19:0], first_step[26:25], second_step[26:25]};
    end
  end

  // Round the quotient 1.q[23:1] with guard q[0]
  // Only a power of two could carry out of the mantissa, and it takes its own path.
  logic        round_up;
  logic [22:0] rounded;
  logic [8:0]  biased;
  logic [31:0] packed_result;

  assign round_up = quotient[0] & ((remainder != 25'd0) | quotient[1]);
  assign rounded  = quotient[23:1] + {22'd0, round_up};
  assign biased   = exact_held ? 9'd254 - {1'b0, exponent_held} : 9'd253 - {1'b0, exponent_held};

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

endmodule
