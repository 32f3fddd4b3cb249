// Three clock gates in shift: g0's enable is tied low through an AND, as
// tile 0's input chain gate is in the array; g2's enable is tied high
// through an OR, as tile 7's output chain gates are, with chain_out_ready
// held at 1; g1's enable is a free input. Each gates one scan flop.
module gate_tied (clk, scan_en, d, si, q0, q1, q2);
  input clk, scan_en, d, si;
  output q0, q1, q2;
  wire lo, hi, en0, en2, gc0, gc1, gc2;
  TIELOx1_ASAP7_75t_L tie (.L(lo));
  TIEHIx1_ASAP7_75t_L tie_hi (.H(hi));
  AND2x2_ASAP7_75t_L and_en (.A(lo), .B(d), .Y(en0));
  OR2x2_ASAP7_75t_L or_en (.A(hi), .B(d), .Y(en2));
  ICGx1_ASAP7_75t_L g0 (.ENA(en0), .SE(scan_en), .CLK(clk), .GCLK(gc0));
  ICGx1_ASAP7_75t_L g1 (.ENA(d), .SE(scan_en), .CLK(clk), .GCLK(gc1));
  SDFHx1_ASAP7_75t_L f0 (.CLK(gc0), .D(d), .SE(scan_en), .SI(si), .QN(q0));
  ICGx1_ASAP7_75t_L g2 (.ENA(en2), .SE(scan_en), .CLK(clk), .GCLK(gc2));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gc1), .D(d), .SE(scan_en), .SI(si), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gc2), .D(d), .SE(scan_en), .SI(si), .QN(q2));
endmodule
