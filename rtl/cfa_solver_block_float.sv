// Block-floating conversion of y

module cfa_solver_block_float (
  input  logic         clk,
  input  logic         prepare,
  input  logic         capture,
  input  logic         load,
  input  logic [191:0] y,
  input  logic [7:0]   y0_exponent,
  output logic [149:0] mantissas,
  output logic [7:0]   exponent
);

  // Take the largest exponent of y1 to y5 while y0 is still in flight
  logic [7:0] upper_largest;
  logic [7:0] upper_held;

  always_comb begin
    upper_largest = 8'd0;
    for (int index = 1; index < 6; index++) begin
      if (y[32 * index + 23 +: 8] > upper_largest) begin
        upper_largest = y[32 * index + 23 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      upper_held <= upper_largest;
    end
  end

  // Add y0 from the result register to form the shared exponent and each element's shift
  // Both differences are formed while y0 is compared with the upper exponent.
  logic            y0_larger;
  logic [7:0]      shared;
  logic [5:0][4:0] shifts;

  function automatic logic [4:0] limit(input logic [7:0] distance);
    limit = distance > 8'd25 ? 5'd25 : distance[4:0];
  endfunction

  assign y0_larger   = y0_exponent > upper_held;

  always_ff @(posedge clk) begin
    if (capture) begin
      shared    <= y0_larger ? y0_exponent : upper_held;
      shifts[0] <= y0_larger ? 5'd0 : limit(upper_held - y0_exponent);
      for (int index = 1; index < 6; index++) begin
        shifts[index] <= y0_larger ? limit(y0_exponent - y[32 * index + 23 +: 8])
                                   : limit(upper_held - y[32 * index + 23 +: 8]);
      end
    end
  end

  // Shift each significand, round to nearest even and apply the sign
  // The sign is folded into the rounding increment: -(t + r) = ~t + (1 - r).
  logic [5:0][24:0] converted;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic [23:0] significand;
      logic [23:0] truncated;
      logic [23:0] below;
      logic        guard;
      logic        sticky;
      logic        round_up;
      logic        negative;
      significand = {1'b1, y[32 * index +: 23]};
      truncated   = significand >> shifts[index];
      below       = significand & ~(24'hFF_FFFF << shifts[index]);
      guard       = (shifts[index] != 5'd0) & (shifts[index] <= 5'd24) & significand[5'(shifts[index] - 5'd1)];
      sticky      = (shifts[index] > 5'd1) & ((below & ~(24'd1 << 5'(shifts[index] - 5'd1))) != 24'd0);
      round_up    = guard & (sticky | truncated[0]);
      negative    = y[32 * index + 31];
      if (y[32 * index + 23 +: 8] == 8'd0) begin
        converted[index] = 25'd0;
      end else begin
        converted[index] = ({1'b0, truncated} ^ {25{negative}}) + {24'd0, negative ^ round_up};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mantissas <= converted;
      exponent  <= shared;
    end
  end

endmodule
