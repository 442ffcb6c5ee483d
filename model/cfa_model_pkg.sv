// Spurrite-CFA reference model

package cfa_model_pkg;

  // The heavier functions carry Verilator's no_inline_task pragma. Inlined into every call of the
  // testbench they made its build take several minutes.

  // Constants
  localparam longint COIL_PITCH    = 64'sd8388608;
  localparam longint K_NRAD        = 64'sd70369;
  localparam longint K_SIXTH       = 64'sd10923;
  localparam longint A1            = 64'sd102913;
  localparam longint A3            = -64'sd42082;
  localparam longint A5            = 64'sd4710;
  localparam logic [31:0] DAMPING_FLOOR = 32'h5400_0000;
  localparam logic [31:0] FP_ONE        = 32'h3f80_0000;
  localparam int CANDIDATES = 48;

  // Coil table and settings
  typedef struct packed {
    logic [63:0] geometry;
    logic [3:0][63:0] harmonic;
    logic [31:0] limits;
  } coil_record_t;

  typedef coil_record_t coil_table_t [256];

  typedef struct packed {
    logic [1:0]  array_number;
    logic [31:0] offset_x;
    logic [31:0] offset_y;
    logic [27:0] foot_x;
    logic [27:0] foot_y;
    logic [23:0] phase_gain;
    logic [15:0] phase_offset;
    logic [31:0] damping;
  } settings_t;

  typedef struct {
    logic [31:0] x;
    logic [31:0] y;
    logic [23:0] rz;
    logic [23:0] wrench [6];
  } sample_t;

  // Pose and per-coil results
  typedef struct {
    longint sn;
    longint cm;
    longint px;
    longint py;
    longint bc;
    longint br;
  } pose_t;

  typedef struct {
    int     coil;
    longint ax;
    longint ay;
    longint column [6];
  } coil_result_t;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } current_word_t;

  typedef current_word_t current_words_t [$];

  typedef struct {
    pose_t        pose;
    int           active_count;
    coil_result_t coils [CANDIDATES];
    longint       gram [6][6];
    logic [31:0]  pivot [6];
    logic [31:0]  y [6];
    logic         fault;
    int           exponent;
    longint       mantissa [6];
    logic [31:0]  entry [CANDIDATES];
  } allocation_t;

  // Integer helpers
  function automatic longint sat(longint a, int n);
    longint high;
    high = (64'sd1 <<< (n - 1)) - 1;
    if (a > high) return high;
    if (a < -high - 1) return -high - 1;
    return a;
  endfunction

  function automatic logic signed [127:0] sat128(logic signed [127:0] a, int n);
    logic signed [127:0] high;
    high = (128'sd1 <<< (n - 1)) - 1;
    if (a > high) return high;
    if (a < -high - 1) return -high - 1;
    return a;
  endfunction

  function automatic longint rnd(longint a, int s);
    return (a + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sext(logic [63:0] value, int width);
    longint result;
    result = longint'(value << (64 - width));
    return result >>> (64 - width);
  endfunction

  // Pose
  function automatic pose_t compute_pose(settings_t settings, sample_t sample);
    /*verilator no_inline_task*/
    pose_t  pose;
    longint x;
    longint y;
    longint rz;
    longint ox;
    longint oy;
    longint t;
    longint t2;
    longint t3;
    x  = sext(64'(sample.x), 32);
    y  = sext(64'(sample.y), 32);
    rz = sext(64'(sample.rz), 24);
    ox = sext(64'(settings.offset_x), 32);
    oy = sext(64'(settings.offset_y), 32);
    t  = (rz * K_NRAD) >>> 14;
    t2 = (t * t) >>> 32;
    t3 = (t2 * t) >>> 32;
    pose.sn = t - ((t3 * K_SIXTH) >>> 16);
    pose.cm = -(t2 >>> 1);
    pose.px = x + ox + ((ox * pose.cm - oy * pose.sn) >>> 32);
    pose.py = y + oy + ((ox * pose.sn + oy * pose.cm) >>> 32);
    pose.bc = (pose.px >>> 23) - 4;
    pose.br = (pose.py >>> 23) - 3;
    return pose;
  endfunction

  function automatic int candidate_coil(pose_t pose, int k);
    longint column;
    longint row;
    column = pose.bc + longint'(k % 8);
    row    = pose.br + longint'(k / 8);
    if (column < 0 || column > 15 || row < 0 || row > 15) return -1;
    return int'(16 * row + column);
  endfunction

  // Fixed sine polynomial over a quarter turn
  function automatic longint poly_sin(longint v);
    longint v2;
    longint p3;
    longint p1;
    v2 = (v * v) >>> 16;
    p3 = A3 + ((A5 * v2) >>> 16);
    p1 = A1 + ((p3 * v2) >>> 16);
    return (p1 * v) >>> 16;
  endfunction

  function automatic void sin_cos(logic [15:0] th, output longint sine, output longint cosine);
    /*verilator no_inline_task*/
    longint v;
    longint w;
    v = longint'(th[13:0]) * 4;
    w = 65536 - v;
    case (th[15:14])
      2'd0: begin sine =  poly_sin(v); cosine =  poly_sin(w); end
      2'd1: begin sine =  poly_sin(w); cosine = -poly_sin(v); end
      2'd2: begin sine = -poly_sin(v); cosine = -poly_sin(w); end
      default: begin sine = -poly_sin(w); cosine =  poly_sin(v); end
    endcase
  endfunction

  // Column of A for one in-grid coil
  function automatic logic coil_column(settings_t settings, pose_t pose, int coil,
                                       coil_record_t record, output coil_result_t result);
    /*verilator no_inline_task*/
    longint column;
    longint row;
    longint dxc;
    longint dyc;
    logic   orient;
    logic   present;
    longint gain;
    longint ex;
    longint ey;
    longint ax;
    longint ay;
    longint foot_x;
    longint foot_y;
    longint c [16];
    longint u;
    logic [15:0] th1;
    logic [15:0] th3;
    logic [15:0] th5;
    longint sin1, cos1, sin3, cos3, sin5, cos5;
    longint fp_raw;
    longint fz_raw;
    longint fq_raw;
    longint fp;
    longint fz;
    longint fq;
    longint force_x;
    longint force_y;
    longint hz;
    longint lx;
    longint ly;

    column  = longint'(coil % 16);
    row     = longint'(coil / 16);
    dxc     = sext(64'(record.geometry[19:0]), 20);
    dyc     = sext(64'(record.geometry[39:20]), 20);
    orient  = record.geometry[40];
    present = record.geometry[41];
    gain    = longint'(record.geometry[63:48]);

    // Offset in the array frame
    ex = column * COIL_PITCH + 64'sd4194304 + dxc - pose.px;
    ey = row * COIL_PITCH + 64'sd4194304 + dyc - pose.py;
    ax = ex + ((ex * pose.cm + ey * pose.sn) >>> 32);
    ay = ey + ((ey * pose.cm - ex * pose.sn) >>> 32);

    result.coil = coil;
    result.ax   = ax;
    result.ay   = ay;
    foreach (result.column[i]) result.column[i] = 0;

    // Active test
    foot_x = longint'(settings.foot_x);
    foot_y = longint'(settings.foot_y);
    if (!present || ax <= -foot_x || ax >= foot_x || ay <= -foot_y || ay >= foot_y) return 1'b0;

    for (int j = 0; j < 16; j++) begin
      c[j] = sext(64'(record.harmonic[j / 4][16 * (j % 4) +: 16]), 16);
    end

    // Phase and harmonics
    u   = orient ? ay : ax;
    th1 = 16'(((u * longint'(settings.phase_gain)) >>> 24) + longint'(settings.phase_offset) + c[13]);
    th3 = 16'(3 * longint'(th1));
    th5 = 16'(5 * longint'(th1));
    sin_cos(th1, sin1, cos1);
    sin_cos(th3, sin3, cos3);
    sin_cos(th5, sin5, cos5);

    // Forces
    fp_raw = c[0] * cos1 + c[1] * sin1 + c[4] * cos3 + c[5] * sin3 + c[8] * cos5 + c[9] * sin5;
    fz_raw = c[2] * cos1 + c[3] * sin1 + c[6] * cos3 + c[7] * sin3 + c[10] * cos5 + c[11] * sin5;
    fq_raw = c[14] * cos1 + c[15] * sin1;
    fp = sat(((fp_raw >>> 10) * gain) >>> 15, 24);
    fz = sat(((fz_raw >>> 10) * gain) >>> 15, 24);
    fq = sat(((fq_raw >>> 10) * gain) >>> 15, 24);
    force_x = orient ? fq : fp;
    force_y = orient ? fp : fq;

    // Torques
    hz = c[12];
    lx = ax >>> 10;
    ly = ay >>> 10;
    result.column[0] = force_x;
    result.column[1] = force_y;
    result.column[2] = fz;
    result.column[3] = sat((ly * fz - hz * force_y) >>> 10, 24);
    result.column[4] = sat((hz * force_x - lx * fz) >>> 10, 24);
    result.column[5] = sat((lx * force_y - ly * force_x) >>> 10, 24);
    return 1'b1;
  endfunction

  // FP32 with flush to zero, exact sums on a fixed point grid of 2^-300
  localparam int FIX_WIDTH = 576;
  localparam int FIX_LSB   = -300;
  typedef logic [FIX_WIDTH-1:0] fix_t;

  localparam logic [31:0] FP_NAN = 32'h7fc0_0000;

  function automatic logic fp_is_zero(logic [31:0] a);
    return a[30:23] == 8'd0;
  endfunction

  function automatic logic fp_is_inf(logic [31:0] a);
    return a[30:23] == 8'hff && a[22:0] == 23'd0;
  endfunction

  function automatic logic fp_is_nan(logic [31:0] a);
    return a[30:23] == 8'hff && a[22:0] != 23'd0;
  endfunction

  function automatic logic fp_is_finite(logic [31:0] a);
    return a[30:23] != 8'hff;
  endfunction

  function automatic logic [31:0] fp_neg(logic [31:0] a);
    return {~a[31], a[30:0]};
  endfunction

  // Round magnitude times 2^lsb_exponent to 24 significant bits
  function automatic logic [31:0] fp_round(logic sign, fix_t magnitude, int lsb_exponent);
    /*verilator no_inline_task*/
    int   msb;
    int   shift;
    int   exponent;
    fix_t kept;
    fix_t rest;
    fix_t half;
    logic [24:0] significand;

    msb = -1;
    for (int i = FIX_WIDTH - 1; i >= 0; i--) begin
      if (magnitude[i]) begin
        msb = i;
        break;
      end
    end
    if (msb < 0) return {sign, 31'd0};

    if (msb <= 23) begin
      significand = 25'(magnitude << (23 - msb));
    end else begin
      shift = msb - 23;
      kept  = magnitude >> shift;
      rest  = magnitude & ((fix_t'(1) << shift) - 1);
      half  = fix_t'(1) << (shift - 1);
      significand = 25'(kept);
      if (rest > half || (rest == half && kept[0])) significand = significand + 1;
    end
    exponent = msb + lsb_exponent;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end

    if (exponent < -126) return {sign, 31'd0};
    if (exponent > 127) return {sign, 8'hff, 23'd0};
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic logic [31:0] fp_cvt(longint a);
    /*verilator no_inline_task*/
    longint magnitude;
    magnitude = a < 0 ? -a : a;
    return fp_round(a < 0, fix_t'(magnitude), 0);
  endfunction

  function automatic logic [31:0] fp_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    /*verilator no_inline_task*/
    logic product_sign;
    logic product_zero;
    logic product_inf;
    fix_t product;
    fix_t addend;
    logic [47:0] product_significand;

    // Special operands
    if (fp_is_nan(a) || fp_is_nan(b) || fp_is_nan(c)) return FP_NAN;
    product_sign = a[31] ^ b[31];
    product_zero = fp_is_zero(a) || fp_is_zero(b);
    product_inf  = fp_is_inf(a) || fp_is_inf(b);
    if (product_inf && product_zero) return FP_NAN;
    if (product_inf) begin
      if (fp_is_inf(c) && c[31] != product_sign) return FP_NAN;
      return {product_sign, 8'hff, 23'd0};
    end
    if (fp_is_inf(c)) return c;

    // Exact product and addend
    product = '0;
    if (!product_zero) begin
      product_significand = {1'b1, a[22:0]} * {1'b1, b[22:0]};
      product = fix_t'(product_significand) << (int'(a[30:23]) + int'(b[30:23]));
    end
    addend = '0;
    if (!fp_is_zero(c)) begin
      addend = fix_t'({1'b1, c[22:0]}) << (int'(c[30:23]) + 150);
    end

    // Signed sum, then one rounding
    if (product_zero && fp_is_zero(c)) return 32'd0;
    if (product_zero) return c;
    if (fp_is_zero(c)) return fp_round(product_sign, product, FIX_LSB);
    if (product_sign == c[31]) return fp_round(product_sign, product + addend, FIX_LSB);
    if (product > addend) return fp_round(product_sign, product - addend, FIX_LSB);
    if (addend > product) return fp_round(c[31], addend - product, FIX_LSB);
    return 32'd0;
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    return fp_fma(a, b, 32'd0);
  endfunction

  function automatic logic [31:0] fp_recip(logic [31:0] d);
    /*verilator no_inline_task*/
    logic [63:0] numerator;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] divisor;
    fix_t magnitude;
    if (fp_is_nan(d)) return FP_NAN;
    if (fp_is_inf(d)) return {d[31], 31'd0};
    if (fp_is_zero(d)) return {d[31], 8'hff, 23'd0};

    // 1/d = 2^(150-e) / f, with 27 quotient bits and a sticky bit below them
    divisor   = 64'({1'b1, d[22:0]});
    numerator = 64'd1 << 50;
    quotient  = numerator / divisor;
    remainder = numerator % divisor;
    magnitude = fix_t'({quotient, 1'b0}) | fix_t'(remainder != 0);
    return fp_round(d[31], magnitude, 99 - int'(d[30:23]));
  endfunction

  // Solver
  function automatic void solve_wrench(longint gram [6][6], logic [31:0] damping, logic [23:0] wrench [6],
                                output logic [31:0] pivot [6], output logic [31:0] y [6],
                                output logic fault);
    /*verilator no_inline_task*/
    logic [31:0] s [6][7];
    logic [31:0] l [6][6];
    logic [31:0] q [6];
    logic [31:0] z [6];
    logic [31:0] r;
    logic [31:0] acc;
    logic [31:0] half_damping;

    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        s[i][j] = 32'd0;
        l[i][j] = 32'd0;
      end
      for (int j = i + 1; j < 6; j++) s[i][j] = fp_cvt(gram[i][j]);
      s[i][i] = fp_fma(fp_cvt(gram[i][i]), FP_ONE, damping);
      s[i][6] = fp_cvt(sext(64'(wrench[i]), 24));
      q[i] = 32'd0;
    end

    // Factor with the wrench carried along
    for (int k = 0; k < 6; k++) begin
      pivot[k] = s[k][k];
      r = fp_recip(pivot[k]);
      for (int i = k + 1; i < 6; i++) begin
        q[i]    = fp_mul(s[k][i], s[k][i]);
        l[i][k] = fp_mul(s[k][i], r);
      end
      z[k] = fp_mul(s[k][6], r);
      for (int i = k + 1; i < 6; i++) begin
        s[i][i] = fp_fma(fp_neg(q[i]), r, s[i][i]);
        for (int j = i + 1; j < 6; j++) begin
          s[i][j] = fp_fma(fp_neg(l[i][k]), s[k][j], s[i][j]);
        end
        s[i][6] = fp_fma(fp_neg(l[i][k]), s[k][6], s[i][6]);
      end
    end

    // Back substitution
    y[5] = z[5];
    for (int i = 4; i >= 0; i--) begin
      acc = z[i];
      for (int j = 5; j > i; j--) begin
        acc = fp_fma(fp_neg(l[j][i]), y[j], acc);
      end
      y[i] = acc;
    end

    // Pivot test against lambda / 2, which is exact for a damping above the floor
    half_damping = damping - 32'h0080_0000;
    fault = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (!fp_is_finite(pivot[k])) fault = 1'b1;
      else if (pivot[k][31] || fp_is_zero(pivot[k]) || pivot[k][30:0] < half_damping[30:0]) fault = 1'b1;
      if (!fp_is_finite(y[k])) fault = 1'b1;
    end
  endfunction

  // Block-floating y
  function automatic void block_float(logic [31:0] y [6], output int exponent, output longint mantissa [6]);
    /*verilator no_inline_task*/
    int   shift;
    logic [63:0] significand;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    exponent = 0;
    for (int i = 0; i < 6; i++) begin
      if (int'(y[i][30:23]) > exponent) exponent = int'(y[i][30:23]);
    end
    for (int i = 0; i < 6; i++) begin
      mantissa[i] = 0;
      if (!fp_is_zero(y[i])) begin
        significand = 64'({1'b1, y[i][22:0]});
        shift = exponent - int'(y[i][30:23]);
        if (shift == 0) begin
          kept = significand;
        end else if (shift > 40) begin
          kept = 64'd0;
        end else begin
          kept = significand >> shift;
          rest = significand & ((64'd1 << shift) - 1);
          half = 64'd1 << (shift - 1);
          if (rest > half || (rest == half && kept[0])) kept = kept + 1;
        end
        mantissa[i] = y[i][31] ? -longint'(kept) : longint'(kept);
      end
    end
  endfunction

  // Current of one coil, trimmed and saturated
  function automatic logic [16:0] coil_current(longint column [6], longint mantissa [6], int exponent,
                                               logic [31:0] limits);
    /*verilator no_inline_task*/
    longint acc;
    int     shift;
    longint i_q;
    logic signed [127:0] wide;
    longint i_c;
    longint lim;
    longint gain_trim;
    longint offset_trim;
    longint i_g;
    longint i_t;
    longint limq;
    longint current;
    acc = 0;
    for (int i = 0; i < 6; i++) acc = acc + column[i] * mantissa[i];

    // Shift by 140 - E; beyond 60 bits either way the result is zero or saturated
    shift = 140 - exponent;
    if (shift > 60) i_q = 0;
    else if (shift > 0) i_q = rnd(acc, shift);
    else if (acc == 0) i_q = 0;
    else if (shift < -60) i_q = acc < 0 ? -(64'sd1 <<< 40) : (64'sd1 <<< 40);
    else begin
      wide = 128'(acc) <<< (-shift);
      i_q  = longint'(sat128(wide, 41));
    end
    i_c = sat(i_q, 24);

    lim         = longint'(limits[11:0]);
    gain_trim   = sext(64'(limits[23:12]), 12);
    offset_trim = sext(64'(limits[31:24]), 8);
    i_g  = rnd(i_c * (16384 + gain_trim), 14);
    i_t  = i_g + offset_trim;
    limq = 16 * lim;
    if (limq > 32767) limq = 32767;
    current = i_t;
    if (current > limq) current = limq;
    if (current < -limq) current = -limq;
    return {current != i_t, 16'(current)};
  endfunction

  // Whole allocation, with every intermediate kept for debugging
  function automatic allocation_t evaluate(const ref coil_table_t coils, input settings_t settings,
                                           input sample_t sample);
    /*verilator no_inline_task*/
    allocation_t  result;
    coil_result_t coil;
    int           number;
    logic [16:0]  current;

    result.pose = compute_pose(settings, sample);
    result.active_count = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) result.gram[i][j] = 0;
    end

    // Candidates in issue order
    for (int k = 0; k < CANDIDATES; k++) begin
      number = candidate_coil(result.pose, k);
      if (number >= 0) begin
        if (coil_column(settings, result.pose, number, coils[number], coil)) begin
          result.coils[result.active_count] = coil;
          result.active_count++;
          for (int i = 0; i < 6; i++) begin
            for (int j = i; j < 6; j++) result.gram[i][j] += coil.column[i] * coil.column[j];
          end
        end
      end
    end

    solve_wrench(result.gram, settings.damping, sample.wrench, result.pivot, result.y, result.fault);
    block_float(result.y, result.exponent, result.mantissa);

    // Output entries
    for (int n = 0; n < result.active_count; n++) begin
      number = result.coils[n].coil;
      if (result.fault) begin
        result.entry[n] = {2'b00, settings.array_number, 4'b0101, 8'(number), 16'd0};
      end else begin
        current = coil_current(result.coils[n].column, result.mantissa, result.exponent,
                               coils[number].limits);
        result.entry[n] = {2'b00, settings.array_number, 2'b00, current[16], 1'b1, 8'(number), current[15:0]};
      end
    end
    return result;
  endfunction

  function automatic current_words_t pack_words(allocation_t allocation, settings_t settings);
    /*verilator no_inline_task*/
    current_words_t words;
    current_word_t  word;
    if (allocation.active_count == 0) begin
      word.last = 1'b1;
      word.data = {32'd0, 2'b00, settings.array_number, 4'b1000, 24'd0};
      words.push_back(word);
      return words;
    end
    for (int n = 0; n < allocation.active_count; n += 2) begin
      word.last = (n + 2 >= allocation.active_count);
      word.data[31:0]  = allocation.entry[n];
      word.data[63:32] = (n + 1 < allocation.active_count) ? allocation.entry[n + 1] : 32'd0;
      words.push_back(word);
    end
    return words;
  endfunction

  // SAT_COUNT once ALLOC_COUNT has counted the frame, alloc_count being the count after it
  function automatic logic [31:0] saturation_count(current_words_t words, logic [15:0] alloc_count);
    logic [5:0] valid;
    logic [5:0] saturated;
    valid = '0;
    saturated = '0;
    foreach (words[i]) begin
      for (int half = 0; half < 2; half++) begin
        valid = valid + 6'(words[i].data[32 * half + 24]);
        saturated = saturated + 6'(words[i].data[32 * half + 25]);
      end
    end
    return {8'd0, alloc_count[7:0], 2'd0, valid, 2'd0, saturated};
  endfunction

  // STATUS.SATURATED is raised by a frame with a saturated entry
  function automatic logic frame_saturated(current_words_t words);
    foreach (words[i]) begin
      if (words[i].data[25] || words[i].data[57]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic current_words_t expected_words(const ref coil_table_t coils, input settings_t settings,
                                                    input sample_t sample);
    /*verilator no_inline_task*/
    allocation_t allocation;
    allocation = evaluate(coils, settings, sample);
    return pack_words(allocation, settings);
  endfunction

endpackage
