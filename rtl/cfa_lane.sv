// Coil lane

module cfa_lane #(
  parameter int LANE_INDEX = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         alloc_start,
  input  logic         disp_valid,
  input  logic [95:0]  disp_data,
  input  logic         sel_done,
  input  logic [5:0]   sel_count,
  input  logic [23:0]  work_phase_gain,
  input  logic [15:0]  work_phase_offset,
  input  logic         gram_beat_valid,
  input  logic [2:0]   gram_beat,
  input  logic         y_valid,
  input  logic [149:0] y_mant,
  /* verilator lint_off UNUSEDSIGNAL */
  // The output unit applies the exponent, so the lane leaves it unread
  input  logic [7:0]   y_exp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         bp_take,
  output logic         lane_ready,
  output logic         lane_done,
  output logic [161:0] lane_partial,
  output logic         bp_valid,
  output logic [50:0]  bp_acc,
  output logic [7:0]   bp_coil
);

  localparam int COIL_LIMIT = (48 + LANES - 1 - LANE_INDEX) / LANES;
  localparam int COUNT_WIDTH = $clog2(COIL_LIMIT + 1);
  localparam int QUEUE_DEPTH = (LANES < 4) ? 3 : 2;
  localparam int LAST_STEP = 22;

  // Gram operands by chain and slot
  localparam int OPERAND_A [3][7] = '{'{0, 1, 0, 3, 4, 0, 3},
                                      '{0, 1, 1, 0, 2, 1, 4},
                                      '{0, 2, 2, 1, 3, 2, 5}};
  localparam int OPERAND_B [3][7] = '{'{0, 1, 3, 3, 4, 5, 5},
                                      '{1, 2, 3, 4, 4, 5, 5},
                                      '{2, 2, 3, 4, 4, 5, 5}};

  logic                   start_hold;
  logic                   record_valid;
  logic [95:0]            record_beat;
  logic                   ready_hold;
  logic                   select_done;
  logic                   beat_request;
  logic [2:0]             beat_number;
  logic [23:0]            phase_gain;
  logic [15:0]            phase_offset;

  logic                   beat_zero;
  logic [LAST_STEP:1]     step_register;
  logic [LAST_STEP:0]     step;
  logic [COUNT_WIDTH-1:0] coil_count;
  logic                   select_seen;
  logic                   fresh;
  logic [7:0]             write_base;

  logic signed [27:0]     record_u;
  logic [15:0]            record_gain;
  logic                   record_orient;
  logic signed [17:0]     record_lx;
  logic signed [17:0]     record_ly;
  logic [95:0]            beat_one;
  logic [95:0]            beat_two;
  logic signed [15:0]     record_hz;
  logic [31:0]            record_cross;

  logic signed [39:0]     phase_low;
  logic [27:0]            phase_high;
  // Only the bits above the 24-bit shift reach the phase
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]            phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]            phase_base;
  logic [15:0]            theta;
  logic [15:0]            theta_harmonic [2];

  logic [191:0]           coefficients;
  logic signed [16:0]     coef_fp_v [3];
  logic signed [16:0]     coef_fp_w [3];
  logic signed [16:0]     coef_fz_v [3];
  logic signed [16:0]     coef_fz_w [3];
  logic signed [16:0]     coef_fq [2];
  logic                   negate_v;
  logic                   negate_w;

  logic [13:0]            sine_fraction;
  logic [1:0][16:0]       sine_v;
  logic [1:0][16:0]       sine_w;
  logic [16:0]            sine_fq;

  logic signed [32:0]     product_fp_v;
  logic signed [32:0]     product_fp_w;
  logic signed [32:0]     product_fz_v;
  logic signed [32:0]     product_fz_w;
  logic signed [32:0]     product_fq;
  logic signed [35:0]     sum_fp;
  logic signed [35:0]     sum_fz;
  logic signed [34:0]     sum_fq;
  logic [2:0]             sum_first;
  logic signed [34:0]     next_fq;
  logic signed [35:0]     next_fp;
  logic signed [35:0]     next_fz;

  logic [15:0]            late_gain;
  logic                   late_orient;
  logic signed [17:0]     late_lx;
  logic signed [17:0]     late_ly;
  logic signed [15:0]     late_hz;
  logic signed [17:0]     final_lx;
  logic signed [17:0]     final_ly;
  logic signed [15:0]     final_hz;

  logic [4:0]             pick_a0;
  logic [3:0]             pick_a1;
  logic [3:0]             pick_b0;
  logic [3:0]             pick_b1;
  logic signed [25:0]     scaled_fq;
  logic signed [25:0]     scaled_fp;
  logic signed [25:0]     scaled_fz;
  logic signed [25:0]     wide_column [3];
  logic signed [17:0]     wide_gain;
  logic signed [17:0]     wide_late_hz;
  logic signed [17:0]     wide_final_hz;
  logic signed [25:0]     general_a [2];
  logic signed [17:0]     general_b [2];
  logic signed [34:0]     general_low [2];
  logic signed [34:0]     general_high [2];
  logic signed [43:0]     general_product [2];
  logic signed [23:0]     gained [2];
  logic signed [23:0]     torque;
  logic signed [23:0]     cross_force;

  logic signed [23:0]     column [6];

  logic                   product_clock;
  logic                   gram_clock;
  logic [2:0]             chain_fresh;
  logic [6:0]             gram_slot [3];
  logic [1:0]             lend_select;
  logic signed [23:0]     gram_a [3];
  logic signed [24:0]     gram_b [3];
  logic signed [23:0]     multiplier_a [3];
  logic signed [24:0]     multiplier_b [3];
  logic signed [36:0]     gram_low [3];
  logic signed [35:0]     gram_high [3];
  logic [6:0][53:0]       gram_entry [3];
  logic [20:0][53:0]      gram_sum;
  logic [161:0]           beat_sums;

  logic                   write_request;
  logic [1:0]             write_word;
  logic [47:0]            write_data;
  logic                   read_request;
  logic [7:0]             read_address;
  logic [47:0]            read_data;
  logic                   product_valid;
  logic                   product_ahead;
  logic signed [24:0]     mantissa_even;
  logic signed [24:0]     mantissa_odd;

  // Saturate to 24 bits after an arithmetic shift
  function automatic logic signed [23:0] saturate(input logic signed [47:0] value);
    if (value > 48'sh0000_007F_FFFF) begin
      return 24'sh7F_FFFF;
    end else if (value < -48'sh0000_0080_0000) begin
      return -24'sh80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  // Give a coefficient the sign of its quadrant
  function automatic logic signed [16:0] apply_sign(input logic [15:0] value, input logic negate);
    if (negate) begin
      return -17'($signed(value));
    end else begin
      return 17'($signed(value));
    end
  endfunction

  // Register the inputs from the other units
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_hold <= 1'b0;
      record_valid <= 1'b0;
      ready_hold <= 1'b0;
      select_done <= 1'b0;
      beat_request <= 1'b0;
    end else begin
      start_hold <= alloc_start;
      record_valid <= disp_valid;
      ready_hold <= lane_ready;
      select_done <= sel_done;
      beat_request <= gram_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_beat <= disp_data;
    beat_number <= gram_beat;
  end

  // Copy the phase settings of the allocation
  // The working registers change only at a commit, so the copy one cycle after alloc_start is safe.
  always_ff @(posedge clk) begin
    if (start_hold) begin
      phase_gain <= work_phase_gain;
      phase_offset <= work_phase_offset;
    end
  end

  // Accept a record only seven cycles after the previous one
  // lane_ready follows the registered link, so it may stay high in the cycle after beat 0. Selection
  // does not look at it then, and the step keeps beats 1 to 3 from reading as a new record.
  assign beat_zero = record_valid && ready_hold && !(|step_register[3:1]);
  assign step = {step_register, beat_zero};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step_register <= '0;
      lane_ready <= 1'b0;
    end else begin
      step_register <= step[LAST_STEP-1:0];
      lane_ready <= !(|step[4:0]);
    end
  end

  // Count coils and note the end of dispatch
  // lane_done leads the last sums by two cycles, the time a beat request takes to reach them. It
  // also drops straight from alloc_start, so that the reduction never sees the last allocation's.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coil_count <= '0;
      select_seen <= 1'b0;
      lane_done <= 1'b0;
      fresh <= 1'b1;
      chain_fresh <= '1;
      write_base <= 8'd0;
    end else if (start_hold) begin
      coil_count <= '0;
      select_seen <= 1'b0;
      lane_done <= 1'b0;
      fresh <= 1'b1;
      chain_fresh <= '1;
      write_base <= 8'd0;
    end else begin
      if (step[0]) begin
        coil_count <= coil_count + 1'b1;
      end
      if (select_done) begin
        select_seen <= 1'b1;
      end
      lane_done <= !alloc_start && (select_seen || select_done) && !(|step[LAST_STEP-3:0]);
      if (step[LAST_STEP]) begin
        fresh <= 1'b0;
        chain_fresh <= '0;
      end
      if (step[18]) begin
        write_base <= write_base + 8'd3;
      end
    end
  end

  // Capture the record beats
  always_ff @(posedge clk) begin
    if (step[0]) begin
      record_u <= record_beat[8] ? record_beat[80:53] : record_beat[52:25];
      record_gain <= record_beat[24:9];
      record_orient <= record_beat[8];
      record_lx <= record_beat[52:35];
      record_ly <= record_beat[80:63];
    end
    if (step[1]) begin
      beat_one <= record_beat;
    end
    if (step[2]) begin
      beat_two <= record_beat;
    end
    if (step[3]) begin
      record_hz <= record_beat[15:0];
      record_cross <= record_beat[63:32];
    end
  end

  // Multiply the offset by the phase gain in two halves
  always_ff @(posedge clk) begin
    if (step[1]) begin
      phase_low <= record_u * $signed({1'b0, phase_gain[11:0]});
      phase_high <= record_u * $signed({1'b0, phase_gain[23:12]});
    end
  end

  // Sum the halves with the offset placed above the shift
  assign phase_sum = phase_low + {phase_high, 12'd0} + {phase_offset, 24'd0};

  always_ff @(posedge clk) begin
    if (step[2]) begin
      phase_base <= phase_sum[39:24];
    end
  end

  // Add the phase trim from beat 3
  assign theta = phase_base + record_beat[31:16];

  // Hold the phase of each harmonic at position 0 in its polynomial cycle
  // The third and fifth harmonics are formed from the first in cycle 4, as only the first is needed then.
  always_ff @(posedge clk) begin
    if (step[3]) begin
      theta_harmonic[0] <= theta;
    end else if (step[4]) begin
      theta_harmonic[0] <= theta_harmonic[0] + {theta_harmonic[0][14:0], 1'b0};
      theta_harmonic[1] <= theta_harmonic[0] + {theta_harmonic[0][13:0], 2'b00};
    end else if (step[5]) begin
      theta_harmonic[0] <= theta_harmonic[1];
    end
  end

  // Pair each coefficient with S(v) or S(w) by its quadrant and give it the quadrant's sign
  // Harmonic h is paired in cycle 4 + h, from the phase then at position 0.
  assign coefficients = {beat_two, beat_one};
  assign negate_v = theta_harmonic[0][15] ^ theta_harmonic[0][14];
  assign negate_w = theta_harmonic[0][15];

  always_ff @(posedge clk) begin
    for (int harmonic = 0; harmonic < 3; harmonic++) begin
      if (step[4 + harmonic]) begin
        if (theta_harmonic[0][14]) begin
          coef_fp_v[harmonic] <= apply_sign(coefficients[64 * harmonic +: 16], negate_v);
          coef_fp_w[harmonic] <= apply_sign(coefficients[64 * harmonic + 16 +: 16], negate_w);
          coef_fz_v[harmonic] <= apply_sign(coefficients[64 * harmonic + 32 +: 16], negate_v);
          coef_fz_w[harmonic] <= apply_sign(coefficients[64 * harmonic + 48 +: 16], negate_w);
        end else begin
          coef_fp_v[harmonic] <= apply_sign(coefficients[64 * harmonic + 16 +: 16], negate_v);
          coef_fp_w[harmonic] <= apply_sign(coefficients[64 * harmonic +: 16], negate_w);
          coef_fz_v[harmonic] <= apply_sign(coefficients[64 * harmonic + 48 +: 16], negate_v);
          coef_fz_w[harmonic] <= apply_sign(coefficients[64 * harmonic + 32 +: 16], negate_w);
        end
      end
    end
    if (step[4]) begin
      coef_fq[0] <= apply_sign(theta_harmonic[0][14] ? record_cross[15:0] : record_cross[31:16], negate_v);
      coef_fq[1] <= apply_sign(theta_harmonic[0][14] ? record_cross[31:16] : record_cross[15:0], negate_w);
    end

    // Move the next harmonic to position 0 after each product
    if (step[8] || step[9]) begin
      coef_fp_v[0] <= coef_fp_v[1];
      coef_fp_v[1] <= coef_fp_v[2];
      coef_fp_w[0] <= coef_fp_w[1];
      coef_fp_w[1] <= coef_fp_w[2];
      coef_fz_v[0] <= coef_fz_v[1];
      coef_fz_v[1] <= coef_fz_v[2];
      coef_fz_w[0] <= coef_fz_w[1];
      coef_fz_w[1] <= coef_fz_w[2];
      coef_fq[0] <= coef_fq[1];
    end
  end

  // Evaluate the polynomial for the first, third and fifth harmonic in turn
  assign sine_fraction = theta_harmonic[0][13:0];

  // The fq products take S(v) in cycle 8 and S(w) of the same harmonic in cycle 9
  cfa_lane_sine #(
    .COPIES (2)
  ) u_sine (
    .clk       (clk),
    .enable    (|step[9:4]),
    .hold_w    (step[8]),
    .fraction  (sine_fraction),
    .sine_v    (sine_v),
    .sine_w    (sine_w),
    .sine_turn (sine_fq)
  );

  // Carry the coil's late operands past the next record
  always_ff @(posedge clk) begin
    if (step[7]) begin
      late_gain <= record_gain;
      late_orient <= record_orient;
      late_lx <= record_lx;
      late_ly <= record_ly;
      late_hz <= record_hz;
    end
    if (step[14]) begin
      final_lx <= late_lx;
      final_ly <= late_ly;
      final_hz <= late_hz;
    end
  end

  // Multiply the signed correction coefficients by sin and cos
  always_ff @(posedge clk) begin
    if (|step[10:8]) begin
      product_fp_v <= coef_fp_v[0] * $signed({1'b0, sine_v[0]});
      product_fp_w <= coef_fp_w[0] * $signed({1'b0, sine_w[0]});
      product_fz_v <= coef_fz_v[0] * $signed({1'b0, sine_v[1]});
      product_fz_w <= coef_fz_w[0] * $signed({1'b0, sine_w[1]});
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= {3{step[8]}};
    if (step[8] || step[9]) begin
      product_fq <= coef_fq[0] * $signed({1'b0, sine_fq});
    end
  end

  // Sum the products of each force
  assign next_fp = (sum_first[0] ? 36'sd0 : sum_fp) + 36'(product_fp_v) + 36'(product_fp_w);
  assign next_fz = (sum_first[1] ? 36'sd0 : sum_fz) + 36'(product_fz_v) + 36'(product_fz_w);
  assign next_fq = (sum_first[2] ? 35'sd0 : sum_fq) + 35'(product_fq);

  always_ff @(posedge clk) begin
    if (|step[11:9]) begin
      sum_fp <= next_fp;
      sum_fz <= next_fz;
    end
    if (step[9] || step[10]) begin
      sum_fq <= next_fq;
    end
  end

  // Share two multipliers between the force gain and the torques
  // Tx, Ty and Tz follow in turn, each the difference of the two products. The operand picks are
  // decoded a cycle ahead into registers of their own, to keep the step off the multiplier inputs.
  always_ff @(posedge clk) begin
    pick_a0 <= {step[15], step[14], step[13], step[11], step[10]};
    pick_b0 <= {step[15], step[14], step[13], step[10] || step[11]};
    pick_a1 <= {step[15], step[14], step[13], step[11]};
    pick_b1 <= {step[15], step[14], step[13], step[11]};
  end

  assign scaled_fq = 26'(sum_fq >>> 10);
  assign scaled_fp = 26'(sum_fp >>> 10);
  assign scaled_fz = 26'(sum_fz >>> 10);
  assign wide_gain = {2'b00, late_gain};
  assign wide_late_hz = 18'(late_hz);
  assign wide_final_hz = 18'(final_hz);

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      wide_column[entry] = 26'(column[entry]);
    end
    general_a[0] = ({26{pick_a0[0]}} & scaled_fq) | ({26{pick_a0[1]}} & scaled_fp)
                 | ({26{pick_a0[2]}} & wide_column[2]) | ({26{pick_a0[3]}} & wide_column[0])
                 | ({26{pick_a0[4]}} & wide_column[1]);
    general_b[0] = ({18{pick_b0[0]}} & wide_gain) | ({18{pick_b0[1]}} & late_ly)
                 | ({18{pick_b0[2]}} & wide_final_hz) | ({18{pick_b0[3]}} & final_lx);
    general_a[1] = ({26{pick_a1[0]}} & scaled_fz) | ({26{pick_a1[1]}} & wide_column[1])
                 | ({26{pick_a1[2]}} & wide_column[2]) | ({26{pick_a1[3]}} & wide_column[0]);
    general_b[1] = ({18{pick_b1[0]}} & wide_gain) | ({18{pick_b1[1]}} & wide_late_hz)
                 | ({18{pick_b1[2]}} & final_lx) | ({18{pick_b1[3]}} & final_ly);
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_general
    cfa_lane_split_multiplier #(
      .A_WIDTH   (26),
      .B_WIDTH   (18),
      .LOW_WIDTH (9)
    ) u_multiplier (
      .clk          (clk),
      .enable       ((unit == 0 && step[11]) || step[12] || (|step[16:14])),
      .multiplicand (general_a[unit]),
      .multiplier   (general_b[unit]),
      .partial_low  (general_low[unit]),
      .partial_high (general_high[unit])
    );

    assign general_product[unit] = 44'(general_low[unit]) + (44'(general_high[unit]) <<< 9);
    assign gained[unit] = saturate(48'(general_product[unit] >>> 15));
  end

  assign torque = saturate((48'(general_product[0]) - 48'(general_product[1])) >>> 10);

  // Write the column, forces swapped for a coil that pushes along y
  always_ff @(posedge clk) begin
    if (step[12]) begin
      cross_force <= gained[0];
    end
    if (step[13]) begin
      column[0] <= late_orient ? cross_force : gained[0];
      column[1] <= late_orient ? gained[0] : cross_force;
      column[2] <= gained[1];
    end
    for (int axis = 0; axis < 3; axis++) begin
      if (step[15 + axis]) begin
        column[3 + axis] <= torque;
      end
    end
  end

  // Accumulate the 21 Gram products on three chains over seven slots
  // Slots 0 and 1 take forces only, slot 2 adds Tx, slot 3 Ty and slot 4 Tz.
  cfa_clock_gate u_product_clock_gate (
    .clk         (clk),
    .enable      (|step[21:15]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  cfa_clock_gate u_gram_clock_gate (
    .clk         (clk),
    .enable      (|step[22:16]),
    .test_enable (scan_en),
    .gated_clk   (gram_clock)
  );

  // Copy the slot and the back-product's turn a cycle ahead for each chain
  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 3; chain++) begin
      gram_slot[chain] <= step[19:13];
    end
    lend_select <= {2{product_ahead}};
  end

  always_comb begin
    for (int chain = 0; chain < 3; chain++) begin
      gram_a[chain] = '0;
      gram_b[chain] = '0;
      for (int slot = 0; slot < 7; slot++) begin
        gram_a[chain] = gram_a[chain] | ({24{gram_slot[chain][slot]}} & column[OPERAND_A[chain][slot]]);
        gram_b[chain] = gram_b[chain] | ({25{gram_slot[chain][slot]}} & 25'(column[OPERAND_B[chain][slot]]));
      end
    end
  end

  // Lend chains 0 and 1 to the back-product, whose reads come after the Gram sums
  always_comb begin
    multiplier_a[0] = gram_a[0] | ({24{lend_select[0]}} & read_data[23:0]);
    multiplier_b[0] = gram_b[0] | ({25{lend_select[0]}} & mantissa_even);
    multiplier_a[1] = gram_a[1] | ({24{lend_select[1]}} & read_data[47:24]);
    multiplier_b[1] = gram_b[1] | ({25{lend_select[1]}} & mantissa_odd);
    multiplier_a[2] = gram_a[2];
    multiplier_b[2] = gram_b[2];
  end

  for (genvar chain = 0; chain < 3; chain++) begin : g_gram
    cfa_lane_gram_chain u_chain (
      .clk            (clk),
      .product_clk    (product_clock),
      .chain_clk      (gram_clock),
      .product_enable ((|step[20:14]) || (chain < 2 && product_valid)),
      .fresh          (chain_fresh[chain]),
      .operand_a      (multiplier_a[chain]),
      .operand_b      (multiplier_b[chain]),
      .partial_low    (gram_low[chain]),
      .partial_high   (gram_high[chain]),
      .entry          (gram_entry[chain])
    );

    // A sum rests at position 6 - slot of its chain
    for (genvar slot = 0; slot < 7; slot++) begin : g_rest
      assign gram_sum[7 * chain + slot] = gram_entry[chain][6 - slot];
    end
  end

  // Read one beat of partial sums for the reduction, by chain and slot of each entry
  always_comb begin
    case (beat_number)
      3'd0:    beat_sums = {gram_sum[14], gram_sum[7], gram_sum[0]};
      3'd1:    beat_sums = {gram_sum[5], gram_sum[10], gram_sum[2]};
      3'd2:    beat_sums = {gram_sum[9], gram_sum[8], gram_sum[1]};
      3'd3:    beat_sums = {gram_sum[15], gram_sum[12], gram_sum[17]};
      3'd4:    beat_sums = {gram_sum[19], gram_sum[11], gram_sum[16]};
      3'd5:    beat_sums = {gram_sum[6], gram_sum[18], gram_sum[3]};
      default: beat_sums = {gram_sum[20], gram_sum[13], gram_sum[4]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_request) begin
      lane_partial <= fresh ? 162'd0 : beat_sums;
    end
  end

  // Store the column in three words
  assign write_request = step[14] || step[16] || step[18];
  assign write_word = step[14] ? 2'd0 : step[16] ? 2'd1 : 2'd2;

  always_comb begin
    case (write_word)
      2'd0:    write_data = {column[1], column[0]};
      2'd1:    write_data = {column[3], column[2]};
      default: write_data = {column[5], column[4]};
    endcase
  end

  cfa_sram #(
    .WIDTH (48)
  ) u_column_ram (
    .clk   (clk),
    .req   (write_request || read_request),
    .we    (write_request),
    .addr  (write_request ? write_base + {6'd0, write_word} : read_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Form each stored coil's current after y arrives
  cfa_lane_back_product #(
    .COIL_LIMIT  (COIL_LIMIT),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_back_product (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .alloc_start   (start_hold),
    .store_enable  (step[0]),
    .store_index   (coil_count),
    .store_coil    (record_beat[7:0]),
    .coil_total    (coil_count),
    .y_valid       (y_valid),
    .y_mant        (y_mant),
    .read_request  (read_request),
    .read_address  (read_address),
    .product_ahead (product_ahead),
    .product_valid (product_valid),
    .mantissa_even (mantissa_even),
    .mantissa_odd  (mantissa_odd),
    .even_low      (gram_low[0]),
    .even_high     (gram_high[0]),
    .odd_low       (gram_low[1]),
    .odd_high      (gram_high[1]),
    .bp_take       (bp_take),
    .bp_valid      (bp_valid),
    .bp_acc        (bp_acc),
    .bp_coil       (bp_coil)
  );

  // Check the dispatch protocol and the lane's share of the coils
  // The checks sample the reset as a disable, which is not a flop.
  /* verilator lint_off SYNCASYNCNET */
  property record_beats;
    @(posedge clk) disable iff (!core_reset_n)
      record_valid |-> (ready_hold || (|step_register[3:1]));
  endproperty

  property whole_records;
    @(posedge clk) disable iff (!core_reset_n)
      (|step_register[3:1]) |-> record_valid;
  endproperty

  property lane_share;
    @(posedge clk) disable iff (!core_reset_n)
      select_done |-> (32'(coil_count) == (32'(sel_count) + LANES - 1 - LANE_INDEX) / LANES);
  endproperty

  assert property (record_beats);
  assert property (whole_records);
  assert property (lane_share);
  /* verilator lint_on SYNCASYNCNET */

endmodule
