// Command decode and commit

module cfa_cmd (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         cmd_in_valid,
  input  logic [63:0]  cmd_in_data,
  output logic         cmd_out_valid,
  output logic [63:0]  cmd_out_data,

  input  logic         cfg_enable,
  input  logic [1:0]   cfg_array,
  input  logic [31:0]  cfg_offset_x,
  input  logic [31:0]  cfg_offset_y,
  input  logic [27:0]  cfg_foot_x,
  input  logic [27:0]  cfg_foot_y,
  input  logic [23:0]  cfg_phase_gain,
  input  logic [15:0]  cfg_phase_offset,
  input  logic [31:0]  cfg_damping,

  input  logic         alloc_done,
  output logic         alloc_start,
  output logic         busy,

  output logic [31:0]  work_x,
  output logic [31:0]  work_y,
  output logic [23:0]  work_rz,
  output logic [143:0] work_wrench,
  output logic [31:0]  work_offset_x,
  output logic [31:0]  work_offset_y,
  output logic [27:0]  work_foot_x,
  output logic [27:0]  work_foot_y,
  output logic [23:0]  work_phase_gain,
  output logic [15:0]  work_phase_offset,
  output logic [31:0]  work_damping,
  output logic [1:0]   work_array,

  output logic         flag_overrun,
  output logic         flag_incomplete
);

  localparam logic [3:0] TYPE_POS_X    = 4'd1;
  localparam logic [3:0] TYPE_POS_Y    = 4'd2;
  localparam logic [3:0] TYPE_POS_RZ   = 4'd3;
  localparam logic [3:0] TYPE_WRENCH_0 = 4'd4;
  localparam logic [3:0] TYPE_WRENCH_1 = 4'd5;
  localparam logic [3:0] TYPE_WRENCH_2 = 4'd6;

  logic        word_valid;
  logic [63:0] word;
  logic [3:0]  word_type;
  logic        tag_match;
  logic        take_x;
  logic        take_y;
  logic        take_rz;
  logic        take_wrench_0;
  logic        take_wrench_1;
  logic        commit_word;
  logic        accept;
  logic [4:0]  mask;
  logic        mask_complete;
  logic [31:0] held_x;
  logic [31:0] held_y;
  logic [23:0] held_rz;
  logic [47:0] held_wrench_0;
  logic [47:0] held_wrench_1;
  logic        work_clk;

  // Register the west input
  // The register has no reset and keeps forwarding east, so one instance in reset never starves or corrupts
  // the instances behind it.
  always_ff @(posedge clk) begin
    word_valid <= cmd_in_valid;
    word <= cmd_in_data;
  end

  assign cmd_out_valid = word_valid;
  assign cmd_out_data = word;

  // Decode the registered word
  assign word_type = word[63:60];
  assign tag_match = word[57:56] == cfg_array;
  assign take_x = word_valid && word_type == TYPE_POS_X;
  assign take_y = word_valid && word_type == TYPE_POS_Y;
  assign take_rz = word_valid && word_type == TYPE_POS_RZ;
  assign take_wrench_0 = word_valid && word_type == TYPE_WRENCH_0 && tag_match;
  assign take_wrench_1 = word_valid && word_type == TYPE_WRENCH_1 && tag_match;
  assign commit_word = word_valid && word_type == TYPE_WRENCH_2 && tag_match;

  // Apply the commit rules
  assign mask_complete = &mask;
  assign accept = commit_word && cfg_enable && !busy && mask_complete;

  // Track received words
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mask <= '0;
    end else if (commit_word) begin
      mask <= '0;
    end else begin
      mask <= mask | {take_wrench_1, take_wrench_0, take_rz, take_y, take_x};
    end
  end

  // Hold the latest sample
  always_ff @(posedge clk) begin
    if (take_x) begin
      held_x <= word[31:0];
    end
    if (take_y) begin
      held_y <= word[31:0];
    end
    if (take_rz) begin
      held_rz <= word[23:0];
    end
    if (take_wrench_0) begin
      held_wrench_0 <= word[47:0];
    end
    if (take_wrench_1) begin
      held_wrench_1 <= word[47:0];
    end
  end

  // Track the running allocation
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      alloc_start <= 1'b0;
      flag_overrun <= 1'b0;
      flag_incomplete <= 1'b0;
    end else begin
      alloc_start <= accept;
      flag_overrun <= commit_word && cfg_enable && busy;
      flag_incomplete <= commit_word && cfg_enable && !busy && !mask_complete;
      if (accept) begin
        busy <= 1'b1;
      end else if (alloc_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Copy sample and settings at the accepted commit
  cfa_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_x <= held_x;
    work_y <= held_y;
    work_rz <= held_rz;
    work_wrench <= {word[47:0], held_wrench_1, held_wrench_0};
    work_offset_x <= cfg_offset_x;
    work_offset_y <= cfg_offset_y;
    work_foot_x <= cfg_foot_x;
    work_foot_y <= cfg_foot_y;
    work_phase_gain <= cfg_phase_gain;
    work_phase_offset <= cfg_phase_offset;
    work_damping <= cfg_damping;
    work_array <= cfg_array;
  end

endmodule
