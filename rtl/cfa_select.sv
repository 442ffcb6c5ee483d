// Coil selection and dispatch

module cfa_select #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    alloc_start,
  input  logic                    pose_valid,
  // Only the low bits of the origin and of the angle terms reach the arithmetic, because
  // every in-grid offset fits in 27 bits and the terms are range-limited by rz
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [34:0]      pose_px,
  input  logic signed [34:0]      pose_py,
  input  logic signed [31:0]      pose_sn,
  input  logic signed [31:0]      pose_cm,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [10:0]      pose_bc,
  input  logic signed [10:0]      pose_br,
  input  logic [27:0]             work_foot_x,
  input  logic [27:0]             work_foot_y,
  input  logic [LANES-1:0]        lane_ready,
  input  logic                    tbl_write,
  input  logic                    tbl_fetch,
  input  logic [7:0]              tbl_coil,
  input  logic [63:0]             tbl_geometry,
  input  logic [255:0]            tbl_harmonic,
  output logic [63:0]             tbl_geometry_rdata,
  output logic [255:0]            tbl_harmonic_rdata,
  output logic [LANES-1:0]        disp_valid,
  output logic [LANES*96-1:0]     disp_data,
  output logic                    sel_done,
  output logic [5:0]              sel_count
);

  // Records that may wait for a lane, counted from issue
  localparam int QUEUE_DEPTH = 7;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic table_access;

  assign table_access = tbl_write | tbl_fetch;

  // Allocation state
  logic selecting;
  logic issuing;
  logic done_now;

  // Keep the footprint, the pose and the footprint bounds for the allocation
  logic [27:0]        foot_x;
  logic [27:0]        foot_y;
  logic signed [10:0] base_column;
  logic signed [26:0] origin_x;
  logic signed [26:0] origin_y;
  logic signed [18:0] cm;
  logic signed [26:0] sn;
  logic signed [29:0] foot_x_above;
  logic signed [29:0] foot_x_below;
  logic signed [29:0] foot_y_above;
  logic signed [29:0] foot_y_below;

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      foot_x <= work_foot_x;
      foot_y <= work_foot_y;
    end
  end

  always_ff @(posedge clk) begin
    if (pose_valid) begin
      base_column  <= pose_bc;
      origin_x     <= pose_px[26:0];
      origin_y     <= pose_py[26:0];
      cm           <= pose_cm[18:0];
      sn           <= pose_sn[26:0];
      foot_x_above <= 30'(foot_x) - 30'sd1;
      foot_x_below <= -30'(foot_x);
      foot_y_above <= 30'(foot_y) - 30'sd1;
      foot_y_below <= -30'(foot_y);
    end
  end

  // Candidate issue
  logic [2:0]         window_column;
  logic [2:0]         window_row;
  logic signed [10:0] column;
  logic signed [10:0] row;
  logic               in_grid;
  logic               credit_available;
  logic               advance;
  logic               issue;
  logic [COUNT_BITS-1:0] reserved;

  assign in_grid          = (column[10:4] == 7'd0) && (row[10:4] == 7'd0);
  assign credit_available = reserved < COUNT_BITS'(QUEUE_DEPTH);
  assign advance          = issuing & (~in_grid | credit_available);
  assign issue            = issuing & in_grid & credit_available;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issuing       <= 1'b0;
      window_column <= '0;
      window_row    <= '0;
      column        <= '0;
      row           <= '0;
    end else if (alloc_start) begin
      issuing <= 1'b0;
    end else if (pose_valid) begin
      issuing       <= 1'b1;
      window_column <= '0;
      window_row    <= '0;
      column        <= pose_bc;
      row           <= pose_br;
    end else if (advance) begin
      if (window_column == 3'd7) begin
        window_column <= '0;
        column        <= base_column;
        window_row    <= window_row + 3'd1;
        row           <= row + 11'sd1;
        if (window_row == 3'd5) begin
          issuing <= 1'b0;
        end
      end else begin
        window_column <= window_column + 3'd1;
        column        <= column + 11'sd1;
      end
    end
  end

  // Geometry memory
  logic [63:0] geometry;

  cfa_sram #(.WIDTH(64)) u_geometry_ram (
    .clk   (clk),
    .req   (issue | table_access),
    .we    (tbl_write),
    .addr  (table_access ? tbl_coil : {row[3:0], column[3:0]}),
    .wdata (tbl_geometry),
    .rdata (geometry)
  );

  assign tbl_geometry_rdata = geometry;

  // Follow the read through the memory
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_5;
  logic       valid_6;
  logic [3:0] column_1;
  logic [3:0] row_1;
  logic [3:0] column_2;
  logic [3:0] row_2;
  logic signed [26:0] base_x_2;
  logic signed [26:0] base_y_2;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else if (alloc_start) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      column_1 <= column[3:0];
      row_1    <= row[3:0];
    end
    if (valid_1) begin
      column_2 <= column_1;
      row_2    <= row_1;
      base_x_2 <= signed'({column_1, 1'b1, 22'd0}) - origin_x;
      base_y_2 <= signed'({row_1, 1'b1, 22'd0}) - origin_y;
    end
  end

  // Offset from the array origin in the stator frame. The sum is taken in 27 bits, which hold
  // every in-grid candidate's exact value.
  logic signed [26:0] stator_dx;
  logic signed [26:0] stator_dy;

  assign stator_dx = base_x_2 + 27'(signed'(geometry[19:0]));
  assign stator_dy = base_y_2 + 27'(signed'(geometry[39:20]));

  logic signed [26:0] ex_3;
  logic signed [26:0] ey_3;
  logic signed [26:0] ex_sine_3;
  logic signed [26:0] ey_sine_3;
  logic [7:0]         coil_3;
  logic               orient_3;
  logic               present_3;
  logic [15:0]        gain_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      ex_3      <= stator_dx;
      ey_3      <= stator_dy;
      ex_sine_3 <= stator_dx;
      ey_sine_3 <= stator_dy;
      coil_3    <= {row_2, column_2};
      orient_3  <= geometry[40];
      present_3 <= geometry[41];
      gain_3    <= geometry[63:48];
    end
  end

  // Rotate into the array frame, partial products first. Each offset is cut into three 9-bit
  // slices, the top one signed, to keep every multiplier within one cycle. The sine products take
  // their own copy of the offsets, which halves the load on each register.
  logic signed [9:0]  ex_slice [3];
  logic signed [9:0]  ey_slice [3];
  logic signed [9:0]  ex_sine_slice [3];
  logic signed [9:0]  ey_sine_slice [3];

  assign ex_slice[0]      = signed'({1'b0, ex_3[8:0]});
  assign ex_slice[1]      = signed'({1'b0, ex_3[17:9]});
  assign ex_slice[2]      = 10'(signed'(ex_3[26:18]));
  assign ey_slice[0]      = signed'({1'b0, ey_3[8:0]});
  assign ey_slice[1]      = signed'({1'b0, ey_3[17:9]});
  assign ey_slice[2]      = 10'(signed'(ey_3[26:18]));
  assign ex_sine_slice[0] = signed'({1'b0, ex_sine_3[8:0]});
  assign ex_sine_slice[1] = signed'({1'b0, ex_sine_3[17:9]});
  assign ex_sine_slice[2] = 10'(signed'(ex_sine_3[26:18]));
  assign ey_sine_slice[0] = signed'({1'b0, ey_sine_3[8:0]});
  assign ey_sine_slice[1] = signed'({1'b0, ey_sine_3[17:9]});
  assign ey_sine_slice[2] = 10'(signed'(ey_sine_3[26:18]));

  logic signed [28:0] ex_cm [3];
  logic signed [36:0] ex_sn [3];
  logic signed [28:0] ey_cm [3];
  logic signed [36:0] ey_sn [3];
  logic signed [26:0] ex_4;
  logic signed [26:0] ey_4;
  logic [7:0]         coil_4;
  logic               orient_4;
  logic               present_4;
  logic [15:0]        gain_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      for (int k = 0; k < 3; k++) begin
        ex_cm[k] <= ex_slice[k] * cm;
        ex_sn[k] <= ex_sine_slice[k] * sn;
        ey_cm[k] <= ey_slice[k] * cm;
        ey_sn[k] <= ey_sine_slice[k] * sn;
      end
      ex_4      <= ex_3;
      ey_4      <= ey_3;
      coil_4    <= coil_3;
      orient_4  <= orient_3;
      present_4 <= present_3;
      gain_4    <= gain_3;
    end
  end

  // Sum the cosine and the sine products apart
  logic signed [54:0] x_cos_5;
  logic signed [54:0] x_sin_5;
  logic signed [54:0] y_cos_5;
  logic signed [54:0] y_sin_5;
  logic signed [26:0] ex_5;
  logic signed [26:0] ey_5;
  logic [7:0]         coil_5;
  logic               orient_5;
  logic               present_5;
  logic [15:0]        gain_5;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      x_cos_5   <= 55'(ex_cm[0]) + (55'(ex_cm[1]) <<< 9) + (55'(ex_cm[2]) <<< 18);
      x_sin_5   <= 55'(ey_sn[0]) + (55'(ey_sn[1]) <<< 9) + (55'(ey_sn[2]) <<< 18);
      y_cos_5   <= 55'(ey_cm[0]) + (55'(ey_cm[1]) <<< 9) + (55'(ey_cm[2]) <<< 18);
      y_sin_5   <= 55'(ex_sn[0]) + (55'(ex_sn[1]) <<< 9) + (55'(ex_sn[2]) <<< 18);
      ex_5      <= ex_4;
      ey_5      <= ey_4;
      coil_5    <= coil_4;
      orient_5  <= orient_4;
      present_5 <= present_4;
      gain_5    <= gain_4;
    end
  end

  // Form the turn, keeping the bits from 32 up
  logic signed [54:0] rotation_x;
  logic signed [54:0] rotation_y;

  assign rotation_x = x_cos_5 + x_sin_5;
  assign rotation_y = y_cos_5 - y_sin_5;

  logic signed [22:0] turn_x_6;
  logic signed [22:0] turn_y_6;
  logic signed [26:0] ex_6;
  logic signed [26:0] ey_6;
  logic [7:0]         coil_6;
  logic               orient_6;
  logic               present_6;
  logic [15:0]        gain_6;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      turn_x_6  <= rotation_x[54:32];
      turn_y_6  <= rotation_y[54:32];
      ex_6      <= ex_5;
      ey_6      <= ey_5;
      coil_6    <= coil_5;
      orient_6  <= orient_5;
      present_6 <= present_5;
      gain_6    <= gain_5;
    end
  end

  // Add the turn and test against the footprint. Each bound is the sign of its own sum, so that
  // no compare waits for the offset.
  logic signed [27:0] ax_6;
  logic signed [27:0] ay_6;
  logic signed [29:0] x_above_sum;
  logic signed [29:0] x_below_sum;
  logic signed [29:0] y_above_sum;
  logic signed [29:0] y_below_sum;
  logic               within_footprint;

  assign ax_6 = 28'(ex_6) + 28'(turn_x_6);
  assign ay_6 = 28'(ey_6) + 28'(turn_y_6);

  assign x_above_sum = 30'(ex_6) + 30'(turn_x_6) + foot_x_above;
  assign x_below_sum = 30'(ex_6) + 30'(turn_x_6) + foot_x_below;
  assign y_above_sum = 30'(ey_6) + 30'(turn_y_6) + foot_y_above;
  assign y_below_sum = 30'(ey_6) + 30'(turn_y_6) + foot_y_below;

  assign within_footprint = present_6 & ~x_above_sum[29] & x_below_sum[29] & ~y_above_sum[29] & y_below_sum[29];

  // Register the outcome, so that the queue and the credits start from flops
  logic        push;
  logic        release_credit;
  logic [80:0] record;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      push           <= 1'b0;
      release_credit <= 1'b0;
    end else if (alloc_start) begin
      push           <= 1'b0;
      release_credit <= 1'b0;
    end else begin
      push           <= valid_6 & within_footprint;
      release_credit <= valid_6 & ~within_footprint;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_6) begin
      record <= {ay_6, ax_6, gain_6, orient_6, coil_6};
    end
  end

  // Queue of active records in beat 0 format
  logic [80:0]             queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queued;
  logic [80:0]             head;
  logic                    head_valid;
  logic                    start;

  logic [POINTER_BITS-1:0] head_pointer;

  assign head_valid = queued != '0;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= record;
    end
  end

  // Keep a copy of the head entry in its own register, so that beat 0 leaves from a flop and not
  // from the queue multiplexer. A record pushed into the slot that becomes the head goes straight in.
  assign head_pointer = start ? next_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (push && write_pointer == head_pointer) begin
      head <= record;
    end else begin
      head <= queue[head_pointer];
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      reserved      <= '0;
      sel_count     <= '0;
    end else if (alloc_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      reserved      <= '0;
      sel_count     <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        sel_count     <= sel_count + 6'd1;
      end
      if (start) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queued   <= queued + COUNT_BITS'(push) - COUNT_BITS'(start);
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(release_credit) - COUNT_BITS'(start);
    end
  end

  // Deal to the lanes in turn. Beat 0 goes out in the cycle that the lane shows lane_ready, and
  // the lane is not looked at again until the cycle after beat 3, when it must have dropped it.
  logic [LANES-1:0] lane_pointer;
  logic [3:0]       beat [LANES];
  logic [LANES-1:0] lane_engaged;
  logic [LANES-1:0] lane_linked;
  logic [LANES-1:0] lane_open;
  logic             beats_active;
  logic             armed;

  // Flags kept beside the beat registers: lane_engaged is beat != 0 and lane_linked is
  // beat[2:0] != 0, so that the start decision waits on flops only
  assign lane_open    = lane_ready & ~lane_engaged;
  assign beats_active = lane_linked != '0;
  assign start        = head_valid & armed & ((lane_pointer & lane_open) != '0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_pointer <= LANES'(1);
      lane_engaged <= '0;
      lane_linked  <= '0;
      for (int i = 0; i < LANES; i++) begin
        beat[i] <= '0;
      end
    end else if (alloc_start) begin
      lane_pointer <= LANES'(1);
      lane_engaged <= '0;
      lane_linked  <= '0;
      for (int i = 0; i < LANES; i++) begin
        beat[i] <= '0;
      end
    end else begin
      if (start) begin
        lane_pointer <= {lane_pointer[LANES-2:0], lane_pointer[LANES-1]};
      end
      for (int i = 0; i < LANES; i++) begin
        beat[i]         <= {beat[i][2:0], start & lane_pointer[i]};
        lane_engaged[i] <= (beat[i][2:0] != 3'd0) | (start & lane_pointer[i]);
        lane_linked[i]  <= (beat[i][1:0] != 2'd0) | (start & lane_pointer[i]);
      end
    end
  end

  // Memories 0 and 1 are read once for the head, and their data is held there until beat 1. The
  // next record is read in the cycle that the head starts, so records can start in every cycle.
  logic [POINTER_BITS-1:0] next_pointer;
  logic [7:0]              next_coil;
  logic                    next_valid;
  logic                    read_head;
  logic                    read_next;

  assign next_pointer = (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign next_coil    = queue[next_pointer][7:0];
  assign next_valid   = queued > COUNT_BITS'(1);
  assign read_head    = head_valid & ~armed;
  assign read_next    = start & next_valid;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
    end else if (alloc_start) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= next_valid;
    end else if (read_head) begin
      armed <= 1'b1;
    end
  end

  // Memory 2 is read for the head in every cycle, memory 3 after the start
  logic       started_1;
  logic [7:0] coil_started_1;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      started_1 <= 1'b0;
    end else begin
      started_1 <= start & ~alloc_start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coil_started_1 <= head[7:0];
    end
  end

  logic [3:0]  harmonic_request;
  logic [7:0]  harmonic_address [4];
  logic [63:0] harmonic [4];

  assign harmonic_request[0] = read_head | read_next;
  assign harmonic_request[1] = read_head | read_next;
  assign harmonic_request[2] = head_valid;
  assign harmonic_request[3] = started_1;
  assign harmonic_address[0] = armed ? next_coil : head[7:0];
  assign harmonic_address[1] = armed ? next_coil : head[7:0];
  assign harmonic_address[2] = head[7:0];
  assign harmonic_address[3] = coil_started_1;

  for (genvar m = 0; m < 4; m++) begin : u_harmonic_ram
    cfa_sram #(.WIDTH(64)) u_ram (
      .clk   (clk),
      .req   (harmonic_request[m] | table_access),
      .we    (tbl_write),
      .addr  (table_access ? tbl_coil : harmonic_address[m]),
      .wdata (tbl_harmonic[64*m+63:64*m]),
      .rdata (harmonic[m])
    );
  end

  assign tbl_harmonic_rdata = {harmonic[3], harmonic[2], harmonic[1], harmonic[0]};

  // Keep the upper half of memory 1 for beat 2
  logic [31:0] harmonic_1_upper;

  always_ff @(posedge clk) begin
    if (started_1) begin
      harmonic_1_upper <= harmonic[1][63:32];
    end
  end

  // Beat contents, each owned by one record in any cycle. Beat 0 shows the head on the target
  // lane while its link is idle, so lane_ready reaches only disp_valid.
  logic [95:0] beat_data [4];
  logic [3:0]  beat_select [LANES];

  assign beat_data[0] = {15'd0, head};
  assign beat_data[1] = {harmonic[1][31:0], harmonic[0]};
  assign beat_data[2] = {harmonic[2], harmonic_1_upper};
  assign beat_data[3] = {32'd0, harmonic[3]};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_select[i] = {beat[i][2:0], lane_pointer[i] & ~lane_linked[i]};
      disp_valid[i] = (start & lane_pointer[i]) | lane_linked[i];
      disp_data[96*i +: 96] = '0;
      for (int b = 0; b < 4; b++) begin
        disp_data[96*i +: 96] = disp_data[96*i +: 96] | (beat_data[b] & {96{beat_select[i][b]}});
      end
    end
  end

  // Finish after the last beat, or after the last candidate when none is active
  assign done_now = selecting & ~issuing & ~(valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6 | push | release_credit)
                  & ~head_valid & ~beats_active;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      selecting <= 1'b0;
    end else if (alloc_start) begin
      selecting <= 1'b0;
    end else if (pose_valid) begin
      selecting <= 1'b1;
    end else if (done_now) begin
      selecting <= 1'b0;
    end
  end

  assign sel_done = done_now;

endmodule
