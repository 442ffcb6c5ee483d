// Quarter-turn sine pipeline

module cfa_lane_sine #(
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    hold_w,
  input  logic [13:0]             fraction,
  output logic [COPIES-1:0][16:0] sine_v,
  output logic [COPIES-1:0][16:0] sine_w,
  output logic [16:0]             sine_turn
);

  localparam logic [16:0] A1_COEFFICIENT = 17'd102913;
  localparam logic [15:0] A3_MAGNITUDE = 16'd42082;
  localparam logic [12:0] A5_COEFFICIENT = 13'd4710;
  localparam logic [16:0] FULL_SCALE = 17'd65541;

  logic [13:0] fraction_1;
  logic [15:0] square_v_1;
  logic [15:0] square_w_1;
  logic [13:0] fraction_2;
  logic [15:0] square_v_2;
  logic [15:0] square_w_2;
  logic [13:0] cubic_v_2;
  logic [13:0] cubic_w_2;
  logic [13:0] fraction_3;
  logic [16:0] linear_v_3;
  logic [16:0] linear_w_3;

  // The low bits of each product fall to the polynomial's shifts
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] fraction_squared;
  logic [28:0] a5_term_v;
  logic [28:0] a5_term_w;
  logic [32:0] a1_term_v;
  logic [32:0] a1_term_w;
  logic [13:0] fraction_complement;
  logic [30:0] sine_term_v;
  logic [30:0] sine_term_w;
  /* verilator lint_on UNUSEDSIGNAL */

  // Square v = 4t, and w = 65536 - v by the identity w2 = 65536 - 8t + v2
  // The w2 of t = 0 is 65536 and does not fit in 16 bits, so its sine is forced below.
  assign fraction_squared = fraction * fraction;

  always_ff @(posedge clk) begin
    if (enable) begin
      fraction_1 <= fraction;
      square_v_1 <= fraction_squared[27:12];
      square_w_1 <= fraction_squared[27:12] - {fraction[12:0], 3'b000};
    end
  end

  // Form -p3 = 42082 - ((A5 * x2) >> 16)
  // It lies in 37373 to 42082, so only its low 14 bits are held.
  assign a5_term_v = A5_COEFFICIENT * square_v_1;
  assign a5_term_w = A5_COEFFICIENT * square_w_1;

  always_ff @(posedge clk) begin
    if (enable) begin
      fraction_2 <= fraction_1;
      square_v_2 <= square_v_1;
      square_w_2 <= square_w_1;
      cubic_v_2 <= 14'(A3_MAGNITUDE - {3'b000, a5_term_v[28:16]});
      cubic_w_2 <= 14'(A3_MAGNITUDE - {3'b000, a5_term_w[28:16]});
    end
  end

  // Form p1 = (A1 * 2^16 - (-p3) * x2) >> 16
  assign a1_term_v = {A1_COEFFICIENT, 16'd0} - {2'b10, cubic_v_2} * square_v_2;
  assign a1_term_w = {A1_COEFFICIENT, 16'd0} - {2'b10, cubic_w_2} * square_w_2;

  always_ff @(posedge clk) begin
    if (enable) begin
      fraction_3 <= fraction_2;
      linear_v_3 <= a1_term_v[32:16];
      linear_w_3 <= a1_term_w[32:16];
    end
  end

  // Multiply by v = 4t and by w = 4(16384 - t)
  // Keep a copy of the result for each pair of multipliers, to split the load.
  assign fraction_complement = 14'd0 - fraction_3;
  assign sine_term_v = linear_v_3 * fraction_3;
  assign sine_term_w = linear_w_3 * fraction_complement;

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        sine_v[copy] <= sine_term_v[30:14];
        sine_w[copy] <= (fraction_3 == 14'd0) ? FULL_SCALE : sine_term_w[30:14];
      end
    end
  end

  // Pass S(v) and then, on hold_w, the S(w) already out to a multiplier that takes them in turn
  always_ff @(posedge clk) begin
    if (enable) begin
      sine_turn <= hold_w ? sine_w[0] : sine_term_v[30:14];
    end
  end

endmodule
