// Array pose

module cfa_pose (
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               alloc_start,
  input  logic signed [31:0] work_x,
  input  logic signed [31:0] work_y,
  input  logic signed [23:0] work_rz,
  input  logic signed [31:0] work_offset_x,
  input  logic signed [31:0] work_offset_y,
  output logic               pose_valid,
  output logic signed [34:0] pose_px,
  output logic signed [34:0] pose_py,
  output logic signed [31:0] pose_sn,
  output logic signed [31:0] pose_cm,
  output logic signed [10:0] pose_bc,
  output logic signed [10:0] pose_br
);

  localparam logic [16:0] K_NRAD  = 17'd70369;
  localparam logic [13:0] K_SIXTH = 14'd10923;

  // Step sequence, step[k] is high k cycles after the inputs are copied. The copy takes the cycle of
  // alloc_start, because the work registers sit in the command unit, across the macro.
  logic        copied;
  logic [12:1] step;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      copied <= 1'b0;
      step   <= '0;
    end else if (alloc_start) begin
      copied <= 1'b1;
      step   <= '0;
    end else begin
      copied <= 1'b0;
      step   <= {step[11:1], copied};
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pose_valid <= 1'b0;
    end else begin
      pose_valid <= step[12] & ~alloc_start;
    end
  end

  // Copy the sample and the offsets
  logic signed [23:0] rz;
  logic signed [31:0] position_x;
  logic signed [31:0] position_y;
  logic signed [31:0] offset_x;
  logic signed [31:0] offset_y;

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      rz         <= work_rz;
      position_x <= work_x;
      position_y <= work_y;
      offset_x   <= work_offset_x;
      offset_y   <= work_offset_y;
    end
  end

  // Split rz times K_NRAD
  logic signed [29:0] rz_high_product;
  logic        [28:0] rz_low_product;

  always_ff @(posedge clk) begin
    if (copied) begin
      rz_high_product <= signed'(rz[23:12]) * signed'({1'b0, K_NRAD});
      rz_low_product  <= rz[11:0] * K_NRAD;
    end
  end

  // Form the position sums
  logic signed [32:0] sum_x;
  logic signed [32:0] sum_y;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      sum_x <= 33'(position_x) + 33'(offset_x);
      sum_y <= 33'(position_y) + 33'(offset_y);
    end
  end

  // Sum the rz product into t
  logic signed [41:0] rz_product;
  logic signed [26:0] t;
  logic signed [26:0] t_next;

  assign rz_product = (42'(rz_high_product) <<< 12) + 42'(signed'({1'b0, rz_low_product}));
  assign t_next     = 27'(rz_product >>> 14);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      t <= t_next;
    end
  end

  // Load the multiplier operands one step ahead of their use in steps 2, 4, 5, 6, 8 and 9. Each
  // is taken from the value that its own register takes in that step, so no step is added.
  logic        [18:0] t2;
  logic signed [12:0] t3;
  logic signed [26:0] sn;
  logic signed [26:0] cm;
  logic signed [26:0] cm_next;
  logic signed [26:0] sixth_shifted;
  logic signed [58:0] product;
  logic signed [31:0] operand_a;
  logic signed [26:0] operand_b;

  assign cm_next = -signed'({9'd0, t2[18:1]});

  always_ff @(posedge clk) begin
    if (step[1]) begin
      operand_a <= 32'(t_next);
      operand_b <= t_next;
    end
    if (step[3]) begin
      operand_b <= 27'(product[50:32]);
    end
    if (step[4]) begin
      operand_a <= offset_x;
      operand_b <= cm_next;
    end
    if (step[5]) begin
      operand_a <= offset_y;
    end
    if (step[7]) begin
      operand_a <= offset_y;
      operand_b <= sixth_shifted - t;
    end
    if (step[8]) begin
      operand_a <= offset_x;
      operand_b <= sn;
    end
  end

  // Register the four partial products
  logic        [29:0] partial_low_low;
  logic signed [30:0] partial_high_low;
  logic signed [29:0] partial_low_high;
  logic signed [28:0] partial_high_high;

  always_ff @(posedge clk) begin
    if (step[2] | step[4] | step[5] | step[6] | step[8] | step[9]) begin
      partial_low_low   <= operand_a[15:0] * operand_b[13:0];
      partial_high_low  <= signed'(operand_a[31:16]) * signed'({1'b0, operand_b[13:0]});
      partial_low_high  <= signed'({1'b0, operand_a[15:0]}) * signed'(operand_b[26:14]);
      partial_high_high <= signed'(operand_a[31:16]) * signed'(operand_b[26:14]);
    end
  end

  // Sum the partial products
  assign product = 59'(signed'({1'b0, partial_low_low}))
                 + (59'(partial_high_low) <<< 16)
                 + (59'(partial_low_high) <<< 14)
                 + (59'(partial_high_high) <<< 30);

  always_ff @(posedge clk) begin
    if (step[3]) begin
      t2 <= product[50:32];
    end
    if (step[5]) begin
      t3 <= product[44:32];
    end
  end

  // Hold cos minus one for the selection
  always_ff @(posedge clk) begin
    if (step[4]) begin
      cm <= cm_next;
    end
  end

  // Form sin from t3 over two steps
  logic signed [26:0] t3_sixth;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      t3_sixth <= t3 * signed'({1'b0, K_SIXTH});
    end
  end

  assign sixth_shifted = t3_sixth >>> 16;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      sn <= t - sixth_shifted;
    end
  end

  // Keep the rotation terms, two for each axis. The position sum is added into the first term
  // at the bit of its weight, so the origin takes a single add of two terms.
  logic signed [67:0] rotation_x_first;
  logic signed [58:0] rotation_x_second;
  logic signed [67:0] rotation_y_first;
  logic signed [58:0] rotation_y_second;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      rotation_x_first <= 68'(product);
    end
    if (step[7]) begin
      rotation_x_first <= rotation_x_first + (68'(sum_x) <<< 32);
    end
    if (step[9]) begin
      rotation_x_second <= product;
    end
    if (step[7]) begin
      rotation_y_first <= 68'(product);
    end
    if (step[8]) begin
      rotation_y_first <= rotation_y_first + (68'(sum_y) <<< 32);
    end
    if (step[10]) begin
      rotation_y_second <= product;
    end
  end

  // Offset the origin, then find the window base
  logic signed [67:0] origin_x;
  logic signed [67:0] origin_y;

  assign origin_x = rotation_x_first + 68'(rotation_x_second);
  assign origin_y = rotation_y_first + 68'(rotation_y_second);

  always_ff @(posedge clk) begin
    if (step[10]) begin
      pose_px <= origin_x[66:32];
    end
    if (step[11]) begin
      pose_py <= origin_y[66:32];
      pose_bc <= 11'(pose_px >>> 23) - 11'sd4;
    end
    if (step[12]) begin
      pose_br <= 11'(pose_py >>> 23) - 11'sd3;
    end
  end

  assign pose_sn = 32'(sn);
  assign pose_cm = 32'(cm);

endmodule
