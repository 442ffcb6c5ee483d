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

  // Look up the issue and reciprocal tables one cycle ahead
  logic       table_active;
  logic [6:0] table_step;

  assign table_active = start | (active & (step != LAST_STEP));
  assign table_step   = start ? 7'd1 : step + 7'd1;

  // Gate the datapath clock outside a solve
  logic datapath_clk;

  cfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | gram_valid),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Multiply-add issue table
  typedef struct packed {
    logic       valid;
    logic       negate;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [5:0] dest;
  } issue_t;

  issue_t issue;
  issue_t issued;

  always_comb begin
    issue = '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
    if (table_active) begin
      case (table_step)
        7'd2: issue = '{1'b1, 1'b0, S02, S02, ZERO, Q2};
        7'd3: issue = '{1'b1, 1'b0, S05, S05, ZERO, Q5};
        7'd4: issue = '{1'b1, 1'b0, S04, S04, ZERO, Q4};
        7'd5: issue = '{1'b1, 1'b0, S03, S03, ZERO, Q3};
        7'd6: issue = '{1'b1, 1'b0, S01, S01, ZERO, Q1};
        7'd11: issue = '{1'b1, 1'b1, Q1, FROM_RECIP, S11, S11};
        7'd12: issue = '{1'b1, 1'b0, S00, S02, ZERO, L20};
        7'd13: issue = '{1'b1, 1'b0, S00, S01, ZERO, L10};
        7'd14: issue = '{1'b1, 1'b0, S00, S05, ZERO, L50};
        7'd15: issue = '{1'b1, 1'b1, Q2, S00, S22, S22};
        7'd16: issue = '{1'b1, 1'b1, FROM_FMA, S03, S23, S23};
        7'd17: issue = '{1'b1, 1'b1, Q5, S00, S55, S55};
        7'd18: issue = '{1'b1, 1'b1, L10, S02, S12, S12};
        7'd19: issue = '{1'b1, 1'b1, L50, S06, S56, S56};
        7'd20: issue = '{1'b1, 1'b1, L10, S04, S14, S14};
        7'd21: issue = '{1'b1, 1'b0, S00, S04, ZERO, L40};
        7'd22: issue = '{1'b1, 1'b0, FROM_RECIP, FROM_FMA, ZERO, L21};
        7'd23: issue = '{1'b1, 1'b1, L10, S05, S15, S15};
        7'd24: issue = '{1'b1, 1'b1, Q4, S00, S44, S44};
        7'd25: issue = '{1'b1, 1'b1, Q3, S00, S33, S33};
        7'd26: issue = '{1'b1, 1'b1, L20, S05, S25, S25};
        7'd27: issue = '{1'b1, 1'b0, S12, S12, ZERO, Q2};
        7'd28: issue = '{1'b1, 1'b0, S00, S03, ZERO, L30};
        7'd29: issue = '{1'b1, 1'b1, L10, S03, S13, S13};
        7'd30: issue = '{1'b1, 1'b0, S14, S14, ZERO, Q4};
        7'd31: issue = '{1'b1, 1'b1, FROM_FMA, S11, S22, S22};
        7'd32: issue = '{1'b1, 1'b0, S15, S15, ZERO, Q5};
        7'd33: issue = '{1'b1, 1'b1, L30, S05, S35, S35};
        7'd34: issue = '{1'b1, 1'b1, L40, S05, S45, S45};
        7'd35: issue = '{1'b1, 1'b1, Q4, S11, S44, S44};
        7'd36: issue = '{1'b1, 1'b0, S11, S13, ZERO, L31};
        7'd37: issue = '{1'b1, 1'b1, L20, S04, S24, S24};
        7'd38: issue = '{1'b1, 1'b0, S11, S14, ZERO, L41};
        7'd39: issue = '{1'b1, 1'b1, L40, S06, S46, S46};
        7'd40: issue = '{1'b1, 1'b1, L21, S13, S23, S23};
        7'd41: issue = '{1'b1, 1'b1, L21, S14, FROM_FMA, S24};
        7'd42: issue = '{1'b1, 1'b1, L31, S15, S35, S35};
        7'd43: issue = '{1'b1, 1'b1, L41, S15, S45, S45};
        7'd44: issue = '{1'b1, 1'b0, S13, S13, ZERO, Q3};
        7'd45: issue = '{1'b1, 1'b1, L10, S06, S16, S16};
        7'd46: issue = '{1'b1, 1'b0, S23, S23, ZERO, Q3};
        7'd47: issue = '{1'b1, 1'b0, S22, S24, ZERO, L42};
        7'd48: issue = '{1'b1, 1'b1, FROM_FMA, S11, S33, S33};
        7'd49: issue = '{1'b1, 1'b1, L30, S04, S34, S34};
        7'd50: issue = '{1'b1, 1'b1, L21, S15, S25, S25};
        7'd51: issue = '{1'b1, 1'b0, S22, S23, ZERO, L32};
        7'd52: issue = '{1'b1, 1'b1, L20, S06, S26, S26};
        7'd53: issue = '{1'b1, 1'b1, L31, S14, FROM_FMA, S34};
        7'd54: issue = '{1'b1, 1'b1, Q3, S22, S33, S33};
        7'd55: issue = '{1'b1, 1'b1, L42, S25, S45, S45};
        7'd56: issue = '{1'b1, 1'b1, L21, S16, FROM_FMA, S26};
        7'd57: issue = '{1'b1, 1'b1, L30, S06, S36, S36};
        7'd58: issue = '{1'b1, 1'b0, S24, S24, ZERO, Q4};
        7'd59: issue = '{1'b1, 1'b1, L32, S25, S35, S35};
        7'd60: issue = '{1'b1, 1'b0, S11, S15, ZERO, L51};
        7'd61: issue = '{1'b1, 1'b1, L32, S24, S34, S34};
        7'd62: issue = '{1'b1, 1'b0, S22, S25, ZERO, L52};
        7'd63: issue = '{1'b1, 1'b1, Q4, S22, S44, S44};
        7'd64: issue = '{1'b1, 1'b1, Q5, S11, S55, S55};
        7'd65: issue = '{1'b1, 1'b0, FROM_FMA, FROM_FMA, ZERO, Q4};
        7'd66: issue = '{1'b1, 1'b0, S33, S34, ZERO, L43};
        7'd67: issue = '{1'b1, 1'b1, L41, S16, S46, S46};
        7'd68: issue = '{1'b1, 1'b0, S25, S25, ZERO, Q5};
        7'd69: issue = '{1'b1, 1'b1, FROM_FMA, S33, S44, S44};
        7'd70: issue = '{1'b1, 1'b1, FROM_FMA, S35, S45, S45};
        7'd71: issue = '{1'b1, 1'b0, S35, S35, ZERO, Q5};
        7'd72: issue = '{1'b1, 1'b1, FROM_FMA, S22, S55, S55};
        7'd73: issue = '{1'b1, 1'b1, L42, S26, S46, S46};
        7'd74: issue = '{1'b1, 1'b1, L31, S16, S36, S36};
        7'd75: issue = '{1'b1, 1'b0, S45, S45, ZERO, Q5};
        7'd76: issue = '{1'b1, 1'b1, L51, S16, S56, S56};
        7'd77: issue = '{1'b1, 1'b1, Q5, S33, S55, S55};
        7'd78: issue = '{1'b1, 1'b1, L32, S26, FROM_FMA, S36};
        7'd79: issue = '{1'b1, 1'b0, S33, S35, ZERO, L53};
        7'd80: issue = '{1'b1, 1'b1, L52, S26, FROM_FMA, S56};
        7'd81: issue = '{1'b1, 1'b1, Q5, S44, FROM_FMA, S55};
        7'd82: issue = '{1'b1, 1'b0, S44, S45, ZERO, L54};
        7'd83: issue = '{1'b1, 1'b1, L43, S36, S46, S46};
        7'd84: issue = '{1'b1, 1'b1, L53, S36, FROM_FMA, S56};
        7'd85: issue = '{1'b1, 1'b0, S11, S16, ZERO, S16};
        7'd86: issue = '{1'b1, 1'b0, S33, S36, ZERO, S36};
        7'd88: issue = '{1'b1, 1'b1, L54, S46, FROM_FMA, S56};
        7'd89: issue = '{1'b1, 1'b0, S22, S26, ZERO, S26};
        7'd91: issue = '{1'b1, 1'b0, S00, S06, ZERO, S06};
        7'd92: issue = '{1'b1, 1'b0, FROM_RECIP, FROM_FMA, ZERO, S56};
        7'd93: issue = '{1'b1, 1'b0, S44, S46, ZERO, S46};
        7'd96: issue = '{1'b1, 1'b1, L52, FROM_FMA, S26, S26};
        7'd97: issue = '{1'b1, 1'b1, L54, S56, FROM_FMA, S46};
        7'd98: issue = '{1'b1, 1'b1, L53, S56, S36, S36};
        7'd99: issue = '{1'b1, 1'b1, L51, S56, S16, S16};
        7'd100: issue = '{1'b1, 1'b1, L50, S56, S06, S06};
        7'd101: issue = '{1'b1, 1'b1, L42, FROM_FMA, S26, S26};
        7'd102: issue = '{1'b1, 1'b1, L43, S46, FROM_FMA, S36};
        7'd103: issue = '{1'b1, 1'b1, L41, S46, FROM_FMA, S16};
        7'd104: issue = '{1'b1, 1'b1, L40, S46, FROM_FMA, S06};
        7'd106: issue = '{1'b1, 1'b1, L32, FROM_FMA, S26, S26};
        7'd107: issue = '{1'b1, 1'b1, L31, S36, FROM_FMA, S16};
        7'd108: issue = '{1'b1, 1'b1, L30, S36, FROM_FMA, S06};
        7'd111: issue = '{1'b1, 1'b1, L21, S26, FROM_FMA, S16};
        7'd112: issue = '{1'b1, 1'b1, L20, S26, FROM_FMA, S06};
        7'd116: issue = '{1'b1, 1'b1, L10, S16, FROM_FMA, S06};
        default: issue = '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issued <= '{1'b0, 1'b0, ZERO, ZERO, ZERO, S00};
    end else begin
      issued <= issue;
    end
  end

  // Working array
  logic [31:0] work [47];
  logic [31:0] fma_result;
  logic [31:0] recip_result;

  // Select the three operands
  logic [2:0][5:0]  operand_source;
  logic [2:0][31:0] operand_value;

  assign operand_source = {issued.c, issued.b, issued.a};

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      case (operand_source[port])
        FROM_FMA:   operand_value[port] = fma_result;
        FROM_RECIP: operand_value[port] = recip_result;
        ZERO:       operand_value[port] = 32'd0;
        default:    operand_value[port] = (operand_source[port] <= Q5) ? work[operand_source[port]] : 32'd0;
      endcase
    end
  end

  // Multiply-add pipeline
  logic [3:0]      fma_valid;
  logic [3:0][5:0] fma_dest;

  cfa_fp_fma u_fma (
    .clk    (datapath_clk),
    .a      (operand_value[0]),
    .b      (operand_value[1]),
    .c      (operand_value[2]),
    .negate (issued.negate),
    .result (fma_result)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fma_valid <= 4'd0;
    end else begin
      fma_valid <= {fma_valid[2:0], issued.valid};
    end
  end

  always_ff @(posedge datapath_clk) begin
    fma_dest <= {fma_dest[2:0], issued.dest};
  end

  // Convert the Gram beats, then the wrench
  logic [161:0]     convert_input;
  logic [2:0][31:0] convert_result;

  always_comb begin
    convert_input = gram_data;
    if (active & (step == 7'd7)) begin
      convert_input = {{30{work_wrench[71]}}, work_wrench[71:48], {30{work_wrench[47]}}, work_wrench[47:24], {30{work_wrench[23]}}, work_wrench[23:0]};
    end else if (active & (step == 7'd8)) begin
      convert_input = {{30{work_wrench[143]}}, work_wrench[143:120], {30{work_wrench[119]}}, work_wrench[119:96], {30{work_wrench[95]}}, work_wrench[95:72]};
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_convert
    cfa_fp_from_int u_convert (
      .clk    (datapath_clk),
      .value  (convert_input[54 * lane +: 54]),
      .result (convert_result[lane])
    );
  end

  // Place each converted entry
  logic            convert_write;
  logic [2:0][5:0] convert_slot;

  always_comb begin
    convert_write = active;
    convert_slot  = {S02, S01, S00};
    case (step)
      7'd1:    convert_slot = {S02, S01, S00};
      7'd2:    convert_slot = {S05, S04, S03};
      7'd3:    convert_slot = {S13, S12, S11};
      7'd4:    convert_slot = {S22, S15, S14};
      7'd5:    convert_slot = {S25, S24, S23};
      7'd6:    convert_slot = {S35, S34, S33};
      7'd7:    convert_slot = {S55, S45, S44};
      7'd8:    convert_slot = {S26, S16, S06};
      7'd9:    convert_slot = {S56, S46, S36};
      default: convert_write = 1'b0;
    endcase
  end

  // Add the damping to each diagonal entry after its conversion
  logic        damping_read;
  logic [5:0]  damping_slot;
  logic        damping_write;
  logic [5:0]  damping_destination;
  logic [31:0] damping_result;

  always_comb begin
    damping_read = active;
    damping_slot = S00;
    case (step)
      7'd2:    damping_slot = S00;
      7'd4:    damping_slot = S11;
      7'd5:    damping_slot = S22;
      7'd7:    damping_slot = S33;
      7'd8:    damping_slot = S44;
      7'd9:    damping_slot = S55;
      default: damping_read = 1'b0;
    endcase
  end

  cfa_solver_damping u_damping (
    .clk      (datapath_clk),
    .diagonal (work[damping_slot][30:0]),
    .damping  (work_damping[30:0]),
    .result   (damping_result)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      damping_write       <= 1'b0;
      damping_destination <= S00;
    end else begin
      damping_write       <= damping_read;
      damping_destination <= damping_slot;
    end
  end

  // Start a reciprocal as each pivot appears
  // Pivot 0 comes from the damping add, every later pivot straight from the
  // multiply-add result register.
  logic        recip_table;
  logic        recip_start;
  logic        pivot_from_array;
  logic        recip_done;
  logic [31:0] pivot;
  logic [2:0]  pivot_index;

  always_comb begin
    recip_table = 1'b0;
    if (table_active) begin
      case (table_step)
        7'd4, 7'd15, 7'd35, 7'd58, 7'd73, 7'd85: recip_table = 1'b1;
        default: recip_table = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      recip_start      <= 1'b0;
      pivot_from_array <= 1'b0;
    end else begin
      recip_start      <= recip_table;
      pivot_from_array <= table_active & (table_step == 7'd4);
    end
  end

  assign pivot = pivot_from_array ? work[S00] : fma_result;

  cfa_fp_recip u_recip (
    .clk          (datapath_clk),
    .core_reset_n (core_reset_n),
    .start        (recip_start),
    .divisor      (pivot),
    .done         (recip_done),
    .result       (recip_result)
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
    if (convert_write) begin
      for (int lane = 0; lane < 3; lane++) begin
        work[convert_slot[lane]] <= convert_result[lane];
      end
    end
    if (damping_write) begin
      work[damping_destination] <= damping_result;
    end
    if (recip_done) begin
      work[6'(8 * pivot_index)] <= recip_result;
    end
    if (fma_valid[3]) begin
      work[fma_dest[3]] <= fma_result;
    end
  end

  // Test each pivot against lambda / 2 and each y for a finite value
  logic         pivot_fault;
  logic [191:0] y_vector;
  logic         y_infinite;
  logic         prepare_y;
  logic         capture_y;
  logic         load_y;

  assign pivot_fault = pivot[31] | (pivot[30:23] == 8'hFF) | (pivot[30:0] < {work_damping[30:23] - 8'd1, work_damping[22:0]});
  assign prepare_y   = active & (step == LAST_STEP - 7'd2);
  assign capture_y   = active & (step == LAST_STEP - 7'd1);
  assign load_y      = active & (step == LAST_STEP);
  assign y_vector    = {work[S56], work[S46], work[S36], work[S26], work[S16], capture_y ? fma_result : work[S06]};

  always_comb begin
    y_infinite = 1'b0;
    for (int index = 0; index < 6; index++) begin
      y_infinite = y_infinite | (y_vector[32 * index + 23 +: 8] == 8'hFF);
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      y_fault <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= load_y;
      if (alloc_start) begin
        y_fault <= 1'b0;
      end else if ((recip_start & pivot_fault) | (capture_y & y_infinite)) begin
        y_fault <= 1'b1;
      end
    end
  end

  // Convert y to block-floating form
  cfa_solver_block_float u_block_float (
    .clk       (datapath_clk),
    .prepare   (prepare_y),
    .capture   (capture_y),
    .load      (load_y),
    .y         (y_vector),
    .mantissas (y_mant),
    .exponent  (y_exp)
  );

endmodule
