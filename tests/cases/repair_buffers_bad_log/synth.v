/* Two-cell netlist for the repair buffer report's failure test, written by hand */
module spurrite_cfa(a, y);
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 _1_ (
    .A(a),
    .Y(n1)
  );
  sg13g2_inv_1 _2_ (
    .A(n1),
    .Y(y)
  );
endmodule
