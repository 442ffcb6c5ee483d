// Solver for G + lambda I

module cfa_solver (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         alloc_start,
  input  logic         gram_valid,
  input  logic [2:0]   gram_index,
  input  logic [161:0] gram_data,
  input  logic [143:0] work_wrench,
  // The damping register holds only positive values, so its sign bit is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  work_damping,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         y_valid,
  output logic [149:0] y_mant,
  output logic [7:0]   y_exp,
  output logic         y_fault
);

  // Working array: S and l in a 6 x 7 grid (row i, column j at 7i + j), then q
  localparam logic [5:0] S00 = 6'd0;
  localparam logic [5:0] S01 = 6'd1;
  localparam logic [5:0] S02 = 6'd2;
  localparam logic [5:0] S03 = 6'd3;
  localparam logic [5:0] S04 = 6'd4;
  localparam logic [5:0] S05 = 6'd5;
  localparam logic [5:0] S06 = 6'd6;
  localparam logic [5:0] L10 = 6'd7;
  localparam logic [5:0] S11 = 6'd8;
  localparam logic [5:0] S12 = 6'd9;
  localparam logic [5:0] S13 = 6'd10;
  localparam logic [5:0] S14 = 6'd11;
  localparam logic [5:0] S15 = 6'd12;
  localparam logic [5:0] S16 = 6'd13;
  localparam logic [5:0] L20 = 6'd14;
  localparam logic [5:0] L21 = 6'd15;
  localparam logic [5:0] S22 = 6'd16;
  localparam logic [5:0] S23 = 6'd17;
  localparam logic [5:0] S24 = 6'd18;
  localparam logic [5:0] S25 = 6'd19;
  localparam logic [5:0] S26 = 6'd20;
  localparam logic [5:0] L30 = 6'd21;
  localparam logic [5:0] L31 = 6'd22;
  localparam logic [5:0] L32 = 6'd23;
  localparam logic [5:0] S33 = 6'd24;
  localparam logic [5:0] S34 = 6'd25;
  localparam logic [5:0] S35 = 6'd26;
  localparam logic [5:0] S36 = 6'd27;
  localparam logic [5:0] L40 = 6'd28;
  localparam logic [5:0] L41 = 6'd29;
  localparam logic [5:0] L42 = 6'd30;
  localparam logic [5:0] L43 = 6'd31;
  localparam logic [5:0] S44 = 6'd32;
  localparam logic [5:0] S45 = 6'd33;
  localparam logic [5:0] S46 = 6'd34;
  localparam logic [5:0] L50 = 6'd35;
  localparam logic [5:0] L51 = 6'd36;
  localparam logic [5:0] L52 = 6'd37;
  localparam logic [5:0] L53 = 6'd38;
  localparam logic [5:0] L54 = 6'd39;
  localparam logic [5:0] S55 = 6'd40;
  localparam logic [5:0] S56 = 6'd41;
  localparam logic [5:0] Q1 = 6'd42;
  localparam logic [5:0] Q2 = 6'd43;
  localparam logic [5:0] Q3 = 6'd44;
  localparam logic [5:0] Q4 = 6'd45;
  localparam logic [5:0] Q5 = 6'd46;
  localparam logic [5:0] FROM_FMA = 6'd48;
  localparam logic [5:0] FROM_RECIP = 6'd49;
  localparam logic [5:0] ZERO = 6'd50;
  localparam logic [5:0] FMA_WRITE = 6'd51;
  localparam logic [5:0] RECIP_WRITE = 6'd52;
  localparam logic [5:0] CONVERTED0 = 6'd53;
  localparam logic [5:0] CONVERTED1 = 6'd54;
  localparam logic [5:0] CONVERTED2 = 6'd55;
  localparam logic [5:0] DAMPED = 6'd56;

  localparam logic [6:0] LAST_STEP = 7'd121;

  // Sequence the solve from Gram beat 0
  logic       active;
  logic [6:0] step;
  logic       start;

  assign start = gram_valid & (gram_index == 3'd0) & ~active;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      step   <= 7'd0;
    end else if (start) begin
      active <= 1'b1;
      step   <= 7'd1;
    end else if (active) begin
      step <= step + 7'd1;
      if (step == LAST_STEP) begin
        active <= 1'b0;
      end
    end
  end

  // Decode the control one cycle ahead, and the issue table three cycles ahead
  logic       next_active;
  logic [6:0] next_step;
  logic [6:0] table_step;

  assign next_active = start | (active & (step != LAST_STEP));
  assign next_step   = start ? 7'd1 : step + 7'd1;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_step <= 7'd0;
    end else if (start) begin
      table_step <= 7'd4;
    end else if (active) begin
      table_step <= table_step + 7'd1;
    end
  end

  // Gate the datapath clock outside a solve
  logic datapath_clk;

  cfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | gram_valid),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Hold the damping and the pivot bound for the whole allocation
  logic [30:0] damping;
  logic [30:0] pivot_bound;

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      damping     <= work_damping[30:0];
      pivot_bound <= {work_damping[30:23] - 8'd1, work_damping[22:0]};
    end
  end

  // Multiply-add issue table
  // Operands are selected in the cycle before their issue. Array slots are read
  // then, along with the values that the array takes at the end of that cycle
  // (FMA_WRITE, RECIP_WRITE, CONVERTED0 to CONVERTED2, DAMPED). FROM_FMA and
  // FROM_RECIP are taken from the result registers at issue. The entry is read
  // three cycles ahead, and the one for cycle 3 is loaded at Gram beat 0.
  typedef struct packed {
    logic       valid;
    logic       negate;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [5:0] dest;
  } issue_t;

  function automatic issue_t issue_at(input logic [6:0] at);
    case (at)
      7'd3: issue_at = '{1'b1, 1'b0, CONVERTED1, CONVERTED1, ZERO, Q1};
      7'd4: issue_at = '{1'b1, 1'b0, CONVERTED2, CONVERTED2, ZERO, Q5};
      7'd5: issue_at = '{1'b1, 1'b0, S03, S03, ZERO, Q3};
      7'd8: issue_at = '{1'b1, 1'b0, S02, S02, ZERO, Q2};
      7'd9: issue_at = '{1'b1, 1'b0, S04, S04, ZERO, Q4};
      7'd11: issue_at = '{1'b1, 1'b0, FROM_RECIP, S04, ZERO, L40};
      7'd12: issue_at = '{1'b1, 1'b0, RECIP_WRITE, S01, ZERO, L10};
      7'd13: issue_at = '{1'b1, 1'b1, Q3, S00, S33, S33};
      7'd14: issue_at = '{1'b1, 1'b0, S00, S02, ZERO, L20};
      7'd15: issue_at = '{1'b1, 1'b1, FROM_FMA, S06, S46, S46};
      7'd16: issue_at = '{1'b1, 1'b1, FROM_FMA, S04, S14, S14};
      7'd17: issue_at = '{1'b1, 1'b1, FMA_WRITE, S02, S12, S12};
      7'd18: issue_at = '{1'b1, 1'b1, FROM_FMA, S04, S24, S24};
      7'd19: issue_at = '{1'b1, 1'b1, Q1, S00, S11, S11};
      7'd20: issue_at = '{1'b1, 1'b1, L10, S03, S13, S13};
      7'd21: issue_at = '{1'b1, 1'b1, L20, S05, S25, S25};
      7'd22: issue_at = '{1'b1, 1'b0, FMA_WRITE, FMA_WRITE, ZERO, Q2};
      7'd23: issue_at = '{1'b1, 1'b1, Q2, S00, S22, S22};
      7'd24: issue_at = '{1'b1, 1'b1, L20, S06, S26, S26};
      7'd25: issue_at = '{1'b1, 1'b1, L40, S05, S45, S45};
      7'd26: issue_at = '{1'b1, 1'b1, L20, S03, S23, S23};
      7'd27: issue_at = '{1'b1, 1'b0, S00, S03, ZERO, L30};
      7'd28: issue_at = '{1'b1, 1'b1, L10, S06, S16, S16};
      7'd29: issue_at = '{1'b1, 1'b1, Q4, S00, S44, S44};
      7'd30: issue_at = '{1'b1, 1'b0, FROM_RECIP, S12, ZERO, L21};
      7'd31: issue_at = '{1'b1, 1'b0, S14, S14, ZERO, Q4};
      7'd32: issue_at = '{1'b1, 1'b0, S11, S14, ZERO, L41};
      7'd33: issue_at = '{1'b1, 1'b1, Q2, S11, S22, S22};
      7'd34: issue_at = '{1'b1, 1'b1, FROM_FMA, S14, S24, S24};
      7'd35: issue_at = '{1'b1, 1'b1, FMA_WRITE, S13, S23, S23};
      7'd36: issue_at = '{1'b1, 1'b1, Q5, S00, S55, S55};
      7'd37: issue_at = '{1'b1, 1'b1, L30, S06, S36, S36};
      7'd38: issue_at = '{1'b1, 1'b1, Q4, S11, S44, S44};
      7'd39: issue_at = '{1'b1, 1'b0, S13, S13, ZERO, Q3};
      7'd40: issue_at = '{1'b1, 1'b1, L30, S04, S34, S34};
      7'd41: issue_at = '{1'b1, 1'b1, L30, S05, S35, S35};
      7'd42: issue_at = '{1'b1, 1'b0, S24, S24, ZERO, Q4};
      7'd43: issue_at = '{1'b1, 1'b1, L41, S16, S46, S46};
      7'd44: issue_at = '{1'b1, 1'b0, FROM_RECIP, S23, ZERO, L32};
      7'd45: issue_at = '{1'b1, 1'b0, S00, S05, ZERO, L50};
      7'd46: issue_at = '{1'b1, 1'b1, L10, S05, S15, S15};
      7'd47: issue_at = '{1'b1, 1'b1, L21, S16, S26, S26};
      7'd48: issue_at = '{1'b1, 1'b0, S23, S23, ZERO, Q3};
      7'd49: issue_at = '{1'b1, 1'b0, S11, S13, ZERO, L31};
      7'd50: issue_at = '{1'b1, 1'b1, Q3, S11, S33, S33};
      7'd51: issue_at = '{1'b1, 1'b1, L50, S06, S56, S56};
      7'd52: issue_at = '{1'b1, 1'b1, L21, S15, S25, S25};
      7'd53: issue_at = '{1'b1, 1'b1, FROM_FMA, S16, S36, S36};
      7'd54: issue_at = '{1'b1, 1'b1, Q3, S22, FROM_FMA, S33};
      7'd55: issue_at = '{1'b1, 1'b0, S15, S15, ZERO, Q5};
      7'd56: issue_at = '{1'b1, 1'b1, L31, S14, S34, S34};
      7'd57: issue_at = '{1'b1, 1'b1, L41, S15, S45, S45};
      7'd58: issue_at = '{1'b1, 1'b0, S22, S24, ZERO, L42};
      7'd59: issue_at = '{1'b1, 1'b1, Q4, S22, S44, S44};
      7'd60: issue_at = '{1'b1, 1'b1, FMA_WRITE, S11, S55, S55};
      7'd61: issue_at = '{1'b1, 1'b1, L32, S24, FMA_WRITE, S34};
      7'd62: issue_at = '{1'b1, 1'b1, FROM_FMA, S26, S46, S46};
      7'd63: issue_at = '{1'b1, 1'b1, L31, S15, S35, S35};
      7'd64: issue_at = '{1'b1, 1'b1, L42, S25, S45, S45};
      7'd65: issue_at = '{1'b1, 1'b0, FROM_FMA, FROM_FMA, ZERO, Q4};
      7'd66: issue_at = '{1'b1, 1'b0, S25, S25, ZERO, Q5};
      7'd67: issue_at = '{1'b1, 1'b1, L32, S25, FROM_FMA, S35};
      7'd68: issue_at = '{1'b1, 1'b0, S11, S15, ZERO, L51};
      7'd69: issue_at = '{1'b1, 1'b0, S33, S34, ZERO, L43};
      7'd70: issue_at = '{1'b1, 1'b1, FMA_WRITE, S33, S44, S44};
      7'd71: issue_at = '{1'b1, 1'b0, FROM_FMA, FROM_FMA, ZERO, Q5};
      7'd72: issue_at = '{1'b1, 1'b1, Q5, S22, S55, S55};
      7'd73: issue_at = '{1'b1, 1'b1, FROM_FMA, S35, S45, S45};
      7'd74: issue_at = '{1'b1, 1'b1, L51, S16, S56, S56};
      7'd75: issue_at = '{1'b1, 1'b0, S22, S25, ZERO, L52};
      7'd76: issue_at = '{1'b1, 1'b1, FMA_WRITE, S33, FROM_FMA, S55};
      7'd77: issue_at = '{1'b1, 1'b0, FROM_FMA, FROM_FMA, ZERO, Q5};
      7'd78: issue_at = '{1'b1, 1'b1, L32, S26, S36, S36};
      7'd79: issue_at = '{1'b1, 1'b1, FROM_FMA, S26, FMA_WRITE, S56};
      7'd80: issue_at = '{1'b1, 1'b0, S33, S35, ZERO, L53};
      7'd81: issue_at = '{1'b1, 1'b1, FROM_FMA, FROM_RECIP, FMA_WRITE, S55};
      7'd82: issue_at = '{1'b1, 1'b0, RECIP_WRITE, S45, ZERO, L54};
      7'd83: issue_at = '{1'b1, 1'b1, L43, FMA_WRITE, S46, S46};
      7'd84: issue_at = '{1'b1, 1'b1, FROM_FMA, S36, FMA_WRITE, S56};
      7'd85: issue_at = '{1'b1, 1'b0, S00, S06, ZERO, S06};
      7'd86: issue_at = '{1'b1, 1'b0, S33, S36, ZERO, S36};
      7'd88: issue_at = '{1'b1, 1'b1, L54, FMA_WRITE, FROM_FMA, S56};
      7'd89: issue_at = '{1'b1, 1'b0, S22, S26, ZERO, S26};
      7'd90: issue_at = '{1'b1, 1'b0, S44, S46, ZERO, S46};
      7'd92: issue_at = '{1'b1, 1'b0, FROM_RECIP, FROM_FMA, ZERO, S56};
      7'd93: issue_at = '{1'b1, 1'b0, S11, S16, ZERO, S16};
      7'd96: issue_at = '{1'b1, 1'b1, L54, FROM_FMA, S46, S46};
      7'd97: issue_at = '{1'b1, 1'b1, L50, FMA_WRITE, S06, S06};
      7'd98: issue_at = '{1'b1, 1'b1, L53, S56, S36, S36};
      7'd99: issue_at = '{1'b1, 1'b1, L52, S56, S26, S26};
      7'd100: issue_at = '{1'b1, 1'b1, L51, S56, S16, S16};
      7'd101: issue_at = '{1'b1, 1'b1, L40, FMA_WRITE, FROM_FMA, S06};
      7'd102: issue_at = '{1'b1, 1'b1, L43, S46, FROM_FMA, S36};
      7'd103: issue_at = '{1'b1, 1'b1, L42, S46, FROM_FMA, S26};
      7'd104: issue_at = '{1'b1, 1'b1, L41, S46, FROM_FMA, S16};
      7'd106: issue_at = '{1'b1, 1'b1, L30, FROM_FMA, FMA_WRITE, S06};
      7'd107: issue_at = '{1'b1, 1'b1, L32, FMA_WRITE, FROM_FMA, S26};
      7'd108: issue_at = '{1'b1, 1'b1, L31, S36, FROM_FMA, S16};
      7'd111: issue_at = '{1'b1, 1'b1, L20, FROM_FMA, FMA_WRITE, S06};
      7'd112: issue_at = '{1'b1, 1'b1, L21, FMA_WRITE, FROM_FMA, S16};
      7'd116: issue_at = '{1'b1, 1'b1, L10, FROM_FMA, FMA_WRITE, S06};
      default: issue_at = '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
    endcase
  endfunction

  issue_t issue;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue <= '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
    end else if (start) begin
      issue <= issue_at(7'd3);
    end else if (active) begin
      issue <= issue_at(table_step);
    end else begin
      issue <= '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
    end
  end

  // Decode each operand source into one-hot selects
  typedef struct packed {
    logic       valid;
    logic       negate;
    logic [5:0] dest;
  } control_t;

  localparam int SOURCES = 53;

  function automatic logic [SOURCES-1:0] decode_source(input logic [5:0] source);
    decode_source = '0;
    for (int slot = 0; slot < 47; slot++) begin
      decode_source[slot] = source == 6'(slot);
    end
    decode_source[47] = source == FMA_WRITE;
    decode_source[48] = source == RECIP_WRITE;
    decode_source[49] = source == CONVERTED0;
    decode_source[50] = source == CONVERTED1;
    decode_source[51] = source == CONVERTED2;
    decode_source[52] = source == DAMPED;
  endfunction

  // Keep for each port only the sources that the table names there
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0][SOURCES-1:0] used_sources();
    issue_t entry;
    used_sources = '0;
    for (int at = 0; at < 128; at++) begin
      entry = issue_at(7'(at));
      used_sources[0] = used_sources[0] | decode_source(entry.a);
      used_sources[1] = used_sources[1] | decode_source(entry.b);
      used_sources[2] = used_sources[2] | decode_source(entry.c);
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [2:0][SOURCES-1:0] USED_SOURCES = used_sources();

  logic [2:0][5:0]         issue_source;
  logic [2:0][SOURCES-1:0] pick;
  logic [2:0][SOURCES-1:0] pick_held;
  control_t                selected;
  control_t                issued;
  logic [2:0]              late_fma;
  logic [2:0]              late_recip;

  assign issue_source = {issue.c, issue.b, issue.a};

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      pick[port] = USED_SOURCES[port] & decode_source(issue_source[port]);
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pick_held  <= '0;
      selected   <= '0;
      issued     <= '0;
      late_fma   <= '0;
      late_recip <= '0;
    end else begin
      pick_held <= pick;
      for (int port = 0; port < 3; port++) begin
        late_fma[port]   <= issue_source[port] == FROM_FMA;
        late_recip[port] <= issue_source[port] == FROM_RECIP;
      end
      selected.valid  <= issue.valid;
      selected.negate <= issue.negate;
      selected.dest   <= issue.dest;
      issued          <= selected;
    end
  end

  // Working array
  logic [31:0]      work [47];
  logic [31:0]      fma_result;
  logic [31:0]      fma_selection;
  logic [2:0][31:0] fma_forward;
  logic [31:0]      fma_pivot;
  logic [31:0]      recip_result;
  logic [2:0][31:0] recip_forward;
  logic [2:0][31:0] converted;
  logic [31:0]      damped;

  // Select the operands a cycle before issue
  logic [2:0][31:0] operand_selected;
  logic [2:0][31:0] operand_held;
  logic [2:0][31:0] operand_value;

  logic [SOURCES-1:0][31:0] sources;

  always_comb begin
    for (int slot = 0; slot < 47; slot++) begin
      sources[slot] = work[slot];
    end
    sources[47] = fma_selection;
    sources[48] = recip_result;
    sources[49] = converted[0];
    sources[50] = converted[1];
    sources[51] = converted[2];
    sources[52] = damped;
  end

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      operand_selected[port] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (USED_SOURCES[port][source]) begin
          operand_selected[port] = operand_selected[port] | ({32{pick_held[port][source]}} & sources[source]);
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_held <= operand_selected;
  end

  // Forward the result registers at issue
  // Each port has its own copies of the two result registers, loaded only for
  // an issue that forwards into that port and zero otherwise. The held operand
  // is zero for such an issue, so the three registers are simply ORed.
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      operand_value[port] = operand_held[port] | fma_forward[port] | recip_forward[port];
    end
  end

  // Multiply-add pipeline
  logic [2:0]      fma_valid;
  logic [2:0][5:0] fma_dest;
  logic [46:0]     fma_write;

  cfa_fp_fma u_fma (
    .clk            (datapath_clk),
    .a              (operand_value[0]),
    .b              (operand_value[1]),
    .c              (operand_value[2]),
    .negate         (issued.negate),
    .forward_enable (late_fma),
    .result         (fma_result),
    .selection      (fma_selection),
    .pivot          (fma_pivot),
    .forward        (fma_forward)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fma_valid <= 3'd0;
      fma_write <= '0;
    end else begin
      fma_valid <= {fma_valid[1:0], issued.valid};
      for (int slot = 0; slot < 47; slot++) begin
        fma_write[slot] <= fma_valid[2] & (fma_dest[2] == 6'(slot));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    fma_dest <= {fma_dest[1:0], issued.dest};
  end

  // Slots of the converted entries, lane by lane in write order
  localparam logic [5:0] CONVERT_SLOT [3][9] = '{
    '{S00, S03, S11, S14, S23, S33, S44, S06, S36},
    '{S01, S04, S12, S15, S24, S34, S45, S16, S46},
    '{S02, S05, S13, S22, S25, S35, S55, S26, S56}
  };

  // Step the conversion, the damping and the output one cycle ahead
  logic [8:0]      convert_phase;
  logic [8:0]      convert_write;
  logic [2:0][1:0] convert_wrench;
  logic [5:0]      damping_phase;
  logic [2:0]      diagonal_source;
  logic [5:0]      damping_add;
  logic [5:0]      damping_write;
  logic            recip_start;
  logic            pivot_from_damping;
  logic            prepare_y;
  logic            capture_y;
  logic            load_y;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      convert_phase      <= '0;
      convert_write      <= '0;
      convert_wrench     <= '0;
      damping_phase      <= '0;
      diagonal_source    <= '0;
      damping_add        <= '0;
      damping_write      <= '0;
      recip_start        <= 1'b0;
      pivot_from_damping <= 1'b0;
      prepare_y          <= 1'b0;
      capture_y          <= 1'b0;
      load_y             <= 1'b0;
    end else begin
      for (int phase = 0; phase < 9; phase++) begin
        convert_phase[phase] <= next_active & (next_step == 7'(phase + 1));
      end
      for (int lane = 0; lane < 3; lane++) begin
        convert_wrench[lane][0] <= next_active & (next_step == 7'd7);
        convert_wrench[lane][1] <= next_active & (next_step == 7'd8);
      end
      damping_phase[0]   <= next_active & (next_step == 7'd2);
      damping_phase[1]   <= next_active & (next_step == 7'd4);
      damping_phase[2]   <= next_active & (next_step == 7'd5);
      damping_phase[3]   <= next_active & (next_step == 7'd7);
      damping_phase[4]   <= next_active & (next_step == 7'd8);
      damping_phase[5]   <= next_active & (next_step == 7'd9);
      diagonal_source[0] <= next_active & ((next_step == 7'd2) | (next_step == 7'd4) | (next_step == 7'd7) | (next_step == 7'd8));
      diagonal_source[1] <= next_active & (next_step == 7'd5);
      diagonal_source[2] <= next_active & (next_step == 7'd9);
      convert_write      <= convert_phase;
      damping_add        <= damping_phase;
      damping_write      <= damping_add;
      recip_start        <= 1'b0;
      if (next_active) begin
        case (next_step)
          7'd4, 7'd23, 7'd37, 7'd58, 7'd74, 7'd85: recip_start <= 1'b1;
          default: recip_start <= 1'b0;
        endcase
      end
      pivot_from_damping <= next_active & (next_step == 7'd4);
      prepare_y          <= next_active & (next_step == LAST_STEP - 7'd2);
      capture_y          <= next_active & (next_step == LAST_STEP - 7'd1);
      load_y             <= next_active & (next_step == LAST_STEP);
    end
  end

  // Convert the Gram beats, then the wrench
  // Each lane has its own copy of the wrench selects to keep their fanout low.
  logic [2:0][53:0] convert_input;
  logic [2:0][31:0] convert_result;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      convert_input[lane] = gram_data[54 * lane +: 54];
      if (convert_wrench[lane][0]) begin
        convert_input[lane] = {{30{work_wrench[24 * lane + 23]}}, work_wrench[24 * lane +: 24]};
      end else if (convert_wrench[lane][1]) begin
        convert_input[lane] = {{30{work_wrench[24 * lane + 95]}}, work_wrench[24 * lane + 72 +: 24]};
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_convert
    cfa_fp_from_int u_convert (
      .clk    (datapath_clk),
      .value  (convert_input[lane]),
      .result (convert_result[lane])
    );
  end

  // Register each converted entry before it is spread over the array
  always_ff @(posedge datapath_clk) begin
    converted <= convert_result;
  end

  // Add the damping to each diagonal entry after its conversion
  // Every diagonal entry but S(5,5) is taken from a converter register.
  logic [30:0] diagonal;
  logic [31:0] damping_result;

  assign diagonal = ({31{diagonal_source[0]}} & converted[0][30:0]) | ({31{diagonal_source[1]}} & converted[2][30:0])
                  | ({31{diagonal_source[2]}} & work[S55][30:0]);

  cfa_solver_damping u_damping (
    .clk      (datapath_clk),
    .diagonal (diagonal),
    .damping  (damping),
    .result   (damping_result)
  );

  always_ff @(posedge datapath_clk) begin
    if (damping_add != 6'd0) begin
      damped <= damping_result;
    end
  end

  // Start a reciprocal as each pivot appears
  // Pivot 0 comes from the damping register, every later pivot straight from
  // the multiply-add result register.
  logic        recip_done;
  logic [31:0] pivot;
  logic [2:0]  pivot_index;

  assign pivot = pivot_from_damping ? damped : fma_pivot;

  cfa_fp_recip u_recip (
    .clk            (datapath_clk),
    .core_reset_n   (core_reset_n),
    .start          (recip_start),
    .divisor        (pivot),
    .forward_enable (late_recip),
    .done           (recip_done),
    .result         (recip_result),
    .forward        (recip_forward)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pivot_index <= 3'd0;
    end else if (start) begin
      pivot_index <= 3'd0;
    end else if (recip_done) begin
      pivot_index <= pivot_index + 3'd1;
    end
  end

  // Write the working array
  always_ff @(posedge datapath_clk) begin
    for (int phase = 0; phase < 9; phase++) begin
      if (convert_write[phase]) begin
        for (int lane = 0; lane < 3; lane++) begin
          work[CONVERT_SLOT[lane][phase]] <= converted[lane];
        end
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (damping_write[index]) begin
        work[8 * index] <= damped;
      end
    end
    for (int index = 0; index < 6; index++) begin
      if (recip_done & (pivot_index == 3'(index))) begin
        work[8 * index] <= recip_result;
      end
    end
    for (int slot = 0; slot < 47; slot++) begin
      if (fma_write[slot]) begin
        work[slot] <= fma_result;
      end
    end
  end

  // Test each pivot against lambda / 2 and each y for a finite value
  // The pivot test is registered twice and sets the fault three cycles after
  // the reciprocal starts, which is long before y is loaded.
  logic        pivot_check;
  logic        pivot_failed;
  logic [31:0] pivot_checked;
  logic        pivot_fault;
  logic        y_infinite;

  always_ff @(posedge datapath_clk) begin
    pivot_checked <= pivot;
  end

  assign pivot_fault = pivot_checked[31] | (pivot_checked[30:23] == 8'hFF) | (pivot_checked[30:0] < pivot_bound);

  always_comb begin
    y_infinite = fma_result[30:23] == 8'hFF;
    for (int index = 1; index < 6; index++) begin
      y_infinite = y_infinite | (work[7 * index + 6][30:23] == 8'hFF);
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pivot_check  <= 1'b0;
      pivot_failed <= 1'b0;
      y_fault      <= 1'b0;
      y_valid      <= 1'b0;
    end else begin
      pivot_check  <= recip_start;
      pivot_failed <= pivot_check & pivot_fault;
      y_valid      <= load_y;
      if (alloc_start) begin
        y_fault <= 1'b0;
      end else if (pivot_failed | (capture_y & y_infinite)) begin
        y_fault <= 1'b1;
      end
    end
  end

  // Convert y to block-floating form
  logic [191:0] y_vector;

  assign y_vector = {work[S56], work[S46], work[S36], work[S26], work[S16], work[S06]};

  cfa_solver_block_float u_block_float (
    .clk         (datapath_clk),
    .prepare     (prepare_y),
    .capture     (capture_y),
    .load        (load_y),
    .y           (y_vector),
    .y0_exponent (fma_result[30:23]),
    .mantissas   (y_mant),
    .exponent    (y_exp)
  );

endmodule
