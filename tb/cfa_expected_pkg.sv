// Expected allocation for the testbench

package cfa_expected_pkg;
  import cfa_model_pkg::*;

  class expected_allocation;
    int             number;
    int             commit_cycle;
    settings_t      settings;
    sample_t        sample;
    int             active_count;
    current_words_t primary;
    current_words_t alternative;
    bit             has_alternative;
    bit             started;
    bit             primary_viable;
    bit             alternative_viable;
    int             index;

    function new();
      has_alternative    = 0;
      started            = 0;
      primary_viable     = 1;
      alternative_viable = 0;
      index              = 0;
    endfunction
  endclass

  // Exact remainder of a multiply-add that subtracts, in units of the product's last bit, or -1 where the
  // operands do not subtract or an operand is zero or not finite
  function automatic longint fma_remainder(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [47:0]  product;
    logic [127:0] addend;
    int           shift;
    if (fp_is_zero(a) || fp_is_zero(b) || fp_is_zero(c)) return -1;
    if (!fp_is_finite(a) || !fp_is_finite(b) || !fp_is_finite(c)) return -1;
    if ((a[31] ^ b[31]) == c[31]) return -1;
    shift = int'(c[30:23]) - int'(a[30:23]) - int'(b[30:23]) + 150;
    if (shift < 0 || shift > 60) return -1;
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    addend = 128'({1'b1, c[22:0]}) << shift;
    if (addend > 128'(product)) return (addend - 128'(product)) > 128'd1 << 50 ? 64'sd1 << 50 : longint'(addend - 128'(product));
    return longint'(128'(product) - addend);
  endfunction

  // A multiply-add whose remainder is under 2^11 product units lands below bit 12 of the normalisation
  // window. This one returns, for such a result, what a leading-zero count 32 too high gives: the sign
  // and 2^-32 of the binade, or zero where that underflows.
  function automatic logic [31:0] fp_fma_deep(logic [31:0] a, logic [31:0] b, logic [31:0] c, inout int deep,
                                              input bit lose);
    logic [31:0] result;
    longint      remainder;
    result = fp_fma(a, b, c);
    remainder = fma_remainder(a, b, c);
    if (remainder > 0 && remainder < 2048) begin
      deep++;
      if (lose) result = int'(result[30:23]) > 32 ? {result[31], 8'(int'(result[30:23]) - 32), 23'd0} : {result[31], 31'd0};
    end
    return result;
  endfunction

  // The specification's solver, counting its deep cancellations and optionally losing their remainders
  function automatic void solve_deep(longint gram [6][6], logic [31:0] damping, logic [23:0] wrench [6],
                                     input bit lose, output logic [31:0] y [6], output int deep_matrix,
                                     output int deep_wrench);
    /*verilator no_inline_task*/
    logic [31:0] s [6][7];
    logic [31:0] l [6][6];
    logic [31:0] q [6];
    logic [31:0] z [6];
    logic [31:0] r;
    logic [31:0] acc;
    deep_matrix = 0;
    deep_wrench = 0;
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
    for (int k = 0; k < 6; k++) begin
      r = fp_recip(s[k][k]);
      for (int i = k + 1; i < 6; i++) begin
        q[i]    = fp_mul(s[k][i], s[k][i]);
        l[i][k] = fp_mul(s[k][i], r);
      end
      z[k] = fp_mul(s[k][6], r);
      for (int i = k + 1; i < 6; i++) begin
        s[i][i] = fp_fma_deep(fp_neg(q[i]), r, s[i][i], deep_matrix, lose);
        for (int j = i + 1; j < 6; j++) s[i][j] = fp_fma_deep(fp_neg(l[i][k]), s[k][j], s[i][j], deep_matrix, lose);
        s[i][6] = fp_fma_deep(fp_neg(l[i][k]), s[k][6], s[i][6], deep_wrench, lose);
      end
    end
    y[5] = z[5];
    for (int i = 4; i >= 0; i--) begin
      acc = z[i];
      for (int j = 5; j > i; j--) acc = fp_fma_deep(fp_neg(l[j][i]), y[j], acc, deep_wrench, lose);
      y[i] = acc;
    end
  endfunction

endpackage
