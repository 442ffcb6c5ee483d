// Current output

module cfa_output #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  alloc_start,
  input  logic                  sel_done,
  input  logic [5:0]            sel_count,
  input  logic [1:0]            work_array,
  input  logic                  y_valid,
  input  logic                  y_fault,
  input  logic [7:0]            y_exp,
  input  logic [LANES-1:0]      bp_valid,
  input  logic [LANES*51-1:0]   bp_acc,
  input  logic [LANES*8-1:0]    bp_coil,
  input  logic                  cur_ready,
  input  logic                  tbl_write,
  input  logic                  tbl_fetch,
  input  logic [7:0]            tbl_coil,
  input  logic [31:0]           tbl_limits,
  output logic [LANES-1:0]      bp_take,
  output logic                  cur_valid,
  output logic                  cur_last,
  output logic [63:0]           cur_data,
  output logic                  alloc_done,
  output logic                  flag_fault,
  output logic                  flag_saturated,
  output logic [19:0]           sat_count,
  output logic [31:0]           tbl_limits_rdata
);

  // Entries that may be in flight or queued, counted from the take
  localparam int ENTRY_DEPTH = 7;
  localparam int POINTER_BITS = $clog2(ENTRY_DEPTH);
  localparam int COUNT_BITS = $clog2(ENTRY_DEPTH + 1);

  // Allocation state
  logic       running;
  logic       have_count;
  logic       have_y;
  logic       emitting;
  logic [5:0] coil_total;
  logic [5:0] taken;
  logic       empty_sent;

  assign emitting = running & have_count & have_y;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running    <= 1'b0;
      have_count <= 1'b0;
      have_y     <= 1'b0;
      coil_total <= '0;
      flag_fault <= 1'b0;
    end else begin
      if (alloc_start) begin
        running <= 1'b1;
      end else if (alloc_done) begin
        running <= 1'b0;
      end
      if (alloc_start) begin
        have_count <= 1'b0;
      end else if (sel_done) begin
        have_count <= 1'b1;
        coil_total <= sel_count;
      end
      if (alloc_start) begin
        have_y <= 1'b0;
      end else if (y_valid) begin
        have_y <= 1'b1;
      end
      flag_fault <= y_valid & y_fault & running & ~alloc_start;
    end
  end

  // Shift from the block exponent, s = 140 - E. A right shift of 51 or more gives zero and a left
  // shift of 24 or more saturates any nonzero value, so both amounts are clamped there.
  logic signed [8:0] shift;
  logic              shift_right;
  logic [5:0]        shift_amount;
  logic              fault;

  assign shift = 9'sd140 - signed'({1'b0, y_exp});

  always_ff @(posedge clk) begin
    if (y_valid) begin
      fault       <= y_fault;
      shift_right <= shift > 9'sd0;
      if (shift > 9'sd51) begin
        shift_amount <= 6'd50;
      end else if (shift > 9'sd0) begin
        shift_amount <= 6'(shift - 9'sd1);
      end else if (shift < -9'sd24) begin
        shift_amount <= 6'd24;
      end else begin
        shift_amount <= 6'(-shift);
      end
    end
  end

  // Take coils from the lanes in active-index order
  logic [LANES-1:0]      lane_pointer;
  logic [COUNT_BITS-1:0] reserved;
  logic                  lane_valid;
  logic                  take;
  logic signed [50:0]    lane_acc;
  logic [7:0]            lane_coil;

  always_comb begin
    lane_valid = 1'b0;
    lane_acc   = '0;
    lane_coil  = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_valid = lane_valid | (bp_valid[i] & lane_pointer[i]);
      lane_acc   = lane_acc | (bp_acc[51*i +: 51] & {51{lane_pointer[i]}});
      lane_coil  = lane_coil | (bp_coil[8*i +: 8] & {8{lane_pointer[i]}});
    end
  end

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  // The count of reserved entries takes each take a cycle late, from valid_1, so the room test
  // allows for the take in flight and the take itself stays off the counter's adder
  logic room;

  assign room    = valid_1 ? (reserved < COUNT_BITS'(ENTRY_DEPTH - 1)) : (reserved < COUNT_BITS'(ENTRY_DEPTH));
  assign take    = emitting & (taken != coil_total) & lane_valid & room;
  assign bp_take = lane_pointer & {LANES{take}};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_pointer <= LANES'(1);
      taken        <= '0;
    end else if (alloc_start) begin
      lane_pointer <= LANES'(1);
      taken        <= '0;
    end else if (take) begin
      lane_pointer <= {lane_pointer[LANES-2:0], lane_pointer[LANES-1]};
      taken        <= taken + 6'd1;
    end
  end

  // Limits memory, read in the cycle of the take
  logic        table_access;
  logic [31:0] limits;

  assign table_access = tbl_write | tbl_fetch;

  cfa_sram #(.WIDTH(32)) u_limits_ram (
    .clk   (clk),
    .req   (take | table_access),
    .we    (tbl_write),
    .addr  (table_access ? tbl_coil : lane_coil),
    .wdata (tbl_limits),
    .rdata (limits)
  );

  assign tbl_limits_rdata = limits;

  // Pipeline valid flags
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (alloc_start) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // Capture the taken coil
  logic signed [50:0] acc_1;
  logic [7:0]         coil_1;
  logic               last_1;

  always_ff @(posedge clk) begin
    if (take) begin
      acc_1  <= lane_acc;
      coil_1 <= lane_coil;
      last_1 <= taken == coil_total - 6'd1;
    end
  end

  // Shift by the block exponent, both ways
  logic signed [50:0] acc_right;
  logic signed [24:0] acc_narrow;
  logic signed [48:0] acc_left;
  logic signed [50:0] right_2;
  logic signed [48:0] left_2;
  logic [7:0]         coil_2;
  logic               last_2;

  assign acc_right  = acc_1 >>> shift_amount;
  assign acc_narrow = (acc_1 > 51'sd16777215) ? 25'sd16777215
                    : (acc_1 < -51'sd16777216) ? -25'sd16777216
                    : 25'(acc_1);
  assign acc_left   = 49'(acc_narrow) <<< shift_amount[4:0];

  always_ff @(posedge clk) begin
    if (valid_1) begin
      right_2 <= acc_right;
      left_2  <= acc_left;
      coil_2  <= coil_1;
      last_2  <= last_1;
    end
  end

  // Round and saturate to 24 bits. The saturation tests look at the shifted value itself, so
  // that only the low bits wait for the rounding increment.
  logic [24:0]        rounded_low;
  logic signed [23:0] scaled;

  assign rounded_low = right_2[24:0] + 25'd1;

  always_comb begin
    if (shift_right) begin
      if (right_2 > 51'sd16777214) begin
        scaled = 24'sd8388607;
      end else if (right_2 < -51'sd16777217) begin
        scaled = -24'sd8388608;
      end else begin
        scaled = rounded_low[24:1];
      end
    end else begin
      if (left_2 > 49'sd8388607) begin
        scaled = 24'sd8388607;
      end else if (left_2 < -49'sd8388608) begin
        scaled = -24'sd8388608;
      end else begin
        scaled = 24'(left_2);
      end
    end
  end

  // Capture the scaled value and the coil's limits word here, since the limits memory is placed
  // away from this logic and its data can't also cross a multiplier in the same cycle
  logic signed [23:0] scaled_3;
  logic [14:0]        gain_3;
  logic signed [7:0]  offset_3;
  logic [14:0]        limit_3;
  logic [7:0]         coil_3;
  logic               last_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      scaled_3 <= scaled;
      gain_3   <= 15'(15'd16384 + 15'(signed'(limits[23:12])));
      offset_3 <= limits[31:24];
      limit_3  <= limits[11] ? 15'd32767 : {limits[10:0], 4'd0};
      coil_3   <= coil_2;
      last_3   <= last_2;
    end
  end

  // Apply the gain trim, partial products first. The biases for the rounding, the offset trim and
  // the two limit tests are formed beside them.
  logic [26:0]        trim_low;
  logic signed [27:0] trim_high;
  logic signed [39:0] bias_round;
  logic signed [39:0] bias_high;
  logic signed [39:0] bias_low;
  logic signed [15:0] limit_high_4;
  logic signed [15:0] limit_low_4;
  logic [7:0]         coil_4;
  logic               last_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      trim_low     <= scaled_3[11:0] * gain_3;
      trim_high    <= signed'(scaled_3[23:12]) * signed'({1'b0, gain_3});
      bias_round   <= 40'sd8192 + (40'(offset_3) <<< 14);
      bias_high    <= 40'sd8192 + (40'(offset_3) <<< 14) - (40'(signed'({1'b0, limit_3})) <<< 14) - 40'sd16384;
      bias_low     <= 40'sd8192 + (40'(offset_3) <<< 14) + (40'(signed'({1'b0, limit_3})) <<< 14);
      limit_high_4 <= signed'({1'b0, limit_3});
      limit_low_4  <= -signed'({1'b0, limit_3});
      coil_4       <= coil_3;
      last_4       <= last_3;
    end
  end

  // Round, add the offset trim and clamp to the limit. The offset is added at bit 14 ahead of
  // the shift, which gives the same result as adding it after the rounding. Each limit test is
  // the sign of its own sum, so that no compare waits for the rounded value.
  logic signed [39:0] product_sum;
  logic signed [39:0] trimmed_sum;
  logic signed [39:0] above_sum;
  logic signed [39:0] below_sum;
  logic signed [15:0] current;
  logic               clamped;

  assign product_sum = (40'(trim_high) <<< 12) + 40'(trim_low);
  assign trimmed_sum = product_sum + bias_round;
  assign above_sum   = product_sum + bias_high;
  assign below_sum   = product_sum + bias_low;

  always_comb begin
    current = trimmed_sum[29:14];
    clamped = 1'b0;
    if (!above_sum[39]) begin
      current = limit_high_4;
      clamped = 1'b1;
    end
    if (below_sum[39]) begin
      current = limit_low_4;
      clamped = 1'b1;
    end
    if (fault) begin
      current = '0;
      clamped = 1'b0;
    end
  end

  // Entry queue: last, saturated, coil, current
  logic [25:0]             entries [ENTRY_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [COUNT_BITS-1:0]   queued;
  logic [25:0]             first;
  logic [25:0]             second;
  logic                    skid_valid;
  logic                    skid_last;
  logic [63:0]             skid_data;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      entries[write_pointer] <= {last_4, clamped, coil_4, current};
    end
  end

  assign read_next = (read_pointer == POINTER_BITS'(ENTRY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign first     = entries[read_pointer];
  assign second    = entries[read_next];

  // Form a word whenever the skid register is free
  logic                  pair_ready;
  logic                  empty_ready;
  logic                  load;
  logic [COUNT_BITS-1:0] consumed;
  logic [31:0]           first_entry;
  logic [31:0]           second_entry;
  logic [63:0]           word_data;
  logic                  word_last;

  assign pair_ready  = (queued >= COUNT_BITS'(2)) | ((queued == COUNT_BITS'(1)) & first[25]);
  assign empty_ready = emitting & (coil_total == 6'd0) & ~empty_sent;
  assign load        = ~skid_valid & (pair_ready | empty_ready);
  assign consumed    = (pair_ready & ~skid_valid) ? (first[25] ? COUNT_BITS'(1) : COUNT_BITS'(2)) : '0;

  assign first_entry  = {2'b00, work_array, 1'b0, fault, first[24], 1'b1, first[23:0]};
  assign second_entry = first[25] ? 32'd0 : {2'b00, work_array, 1'b0, fault, second[24], 1'b1, second[23:0]};
  assign word_data    = empty_ready ? {32'd0, 2'b00, work_array, 1'b1, 27'd0} : {second_entry, first_entry};
  assign word_last    = empty_ready | first[25] | second[25];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      reserved      <= '0;
      empty_sent    <= 1'b0;
    end else if (alloc_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      reserved      <= '0;
      empty_sent    <= 1'b0;
    end else begin
      if (valid_4) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (consumed == COUNT_BITS'(1)) begin
        read_pointer <= read_next;
      end
      if (consumed == COUNT_BITS'(2)) begin
        read_pointer <= (read_next == POINTER_BITS'(ENTRY_DEPTH - 1)) ? '0 : read_next + 1'b1;
      end
      queued   <= queued + COUNT_BITS'(valid_4) - consumed;
      reserved <= reserved + COUNT_BITS'(valid_1) - consumed;
      if (load & empty_ready) begin
        empty_sent <= 1'b1;
      end
    end
  end

  // Stream and skid registers. The cur_ready input only enables the stream register and steers a
  // new word into the skid register, because it arrives late in the cycle from the south edge.
  logic output_free;

  assign output_free = ~cur_valid | cur_ready;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cur_valid  <= 1'b0;
      cur_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        cur_valid <= skid_valid | load;
        cur_last  <= skid_valid ? skid_last : load & word_last;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        cur_data <= skid_data;
      end else begin
        cur_data <= word_data;
      end
    end
    if (load & ~output_free) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // Count the frame's valid and saturated entries as its words are formed, never from cur_ready. Each word's
  // counts are registered before they are added, which keeps the entry multiplexers off the adders. The last
  // word's counts are in the totals two cycles after its load, ahead of the earliest alloc_done.
  logic [1:0] word_valid;
  logic [1:0] word_saturated;
  logic [5:0] frame_valid;
  logic [5:0] frame_saturated;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_valid      <= '0;
      word_saturated  <= '0;
      frame_valid     <= '0;
      frame_saturated <= '0;
    end else if (alloc_start) begin
      word_valid      <= '0;
      word_saturated  <= '0;
      frame_valid     <= '0;
      frame_saturated <= '0;
    end else begin
      word_valid      <= 2'(consumed);
      word_saturated  <= 2'(first[24] & (consumed != '0)) + ((consumed == COUNT_BITS'(2)) ? 2'(second[24]) : 2'd0);
      frame_valid     <= frame_valid + 6'(word_valid);
      frame_saturated <= frame_saturated + 6'(word_saturated);
    end
  end

  // Register the end of the allocation, one cycle after the last transfer
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= cur_valid & cur_ready & cur_last;
    end
  end

  // Load the saturation report in the cycle in which the register file counts the allocation, from
  // alloc_done registered once more as the register file takes it. The allocation number follows
  // ALLOC_COUNT's low byte, since both clear with the core and count the same pulse.
  logic       count_pulse;
  logic [5:0] report_saturated;
  logic [5:0] report_valid;
  logic [7:0] report_number;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_pulse      <= 1'b0;
      flag_saturated   <= 1'b0;
      report_saturated <= '0;
      report_valid     <= '0;
      report_number    <= '0;
    end else begin
      count_pulse    <= alloc_done;
      flag_saturated <= alloc_done & (frame_saturated != '0);
      if (count_pulse) begin
        report_saturated <= frame_saturated;
        report_valid     <= frame_valid;
        report_number    <= report_number + 8'd1;
      end
    end
  end

  assign sat_count = {report_number, report_valid, report_saturated};

endmodule
