// Banned cells under both rules, next to an allowed one
module replacement_cases (a, b, c, d, e, clk, scan_enable, scan_in, y, z, q);
  input a, b, c, d, e, clk, scan_enable, scan_in;
  output y, z, q;
  wire sum, pair;

  AO32x1_ASAP7_75t_R sum_gate (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .Y(sum));
  AO22x1_ASAP7_75t_R pair_gate (.A1(a), .A2(b), .B1(c), .B2(d), .Y(pair));
  INVx1_ASAP7_75t_SL out_inverter (.A(sum), .Y(y));
  NAND2x1_ASAP7_75t_L out_nand (.A(sum), .B(pair), .Y(z));
  SDFHx1_ASAP7_75t_SL out_flop (.CLK(clk), .D(pair), .SE(scan_enable), .SI(scan_in), .QN(q));
endmodule
