// Gram reduction

module cfa_gram #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  alloc_start,
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES*162-1:0]  lane_partial,
  output logic                  gram_beat_valid,
  output logic [2:0]            gram_beat,
  output logic                  gram_valid,
  output logic [2:0]            gram_index,
  output logic [161:0]          gram_data
);

  logic                 started;
  logic [2:0]           beat_valid_delay;
  logic [2:0]           beat_delay [3];
  logic [LANES*162-1:0] partial_hold;
  logic [161:0]         total;

  // Request the seven beats once every lane is done
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      started <= 1'b0;
      gram_beat_valid <= 1'b0;
      gram_beat <= 3'd0;
    end else if (alloc_start) begin
      started <= 1'b0;
      gram_beat_valid <= 1'b0;
      gram_beat <= 3'd0;
    end else if (!started && (&lane_done)) begin
      started <= 1'b1;
      gram_beat_valid <= 1'b1;
      gram_beat <= 3'd0;
    end else if (gram_beat_valid) begin
      gram_beat_valid <= (gram_beat != 3'd6);
      gram_beat <= gram_beat + 3'd1;
    end
  end

  // Follow each beat through the lane's request register, its partial and the hold here
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beat_valid_delay <= '0;
      gram_valid <= 1'b0;
    end else begin
      beat_valid_delay <= {beat_valid_delay[1:0], gram_beat_valid};
      gram_valid <= beat_valid_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    beat_delay[0] <= gram_beat;
    beat_delay[1] <= beat_delay[0];
    beat_delay[2] <= beat_delay[1];
    gram_index <= beat_delay[2];
  end

  // Hold the lanes' partials next to the adders
  always_ff @(posedge clk) begin
    if (beat_valid_delay[1]) begin
      partial_hold <= lane_partial;
    end
  end

  // Add the lanes' partials, three exact sums a beat
  always_comb begin
    total = '0;
    for (int entry = 0; entry < 3; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        total[54 * entry +: 54] = total[54 * entry +: 54] + partial_hold[162 * lane + 54 * entry +: 54];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_delay[2]) begin
      gram_data <= total;
    end
  end

endmodule
