// Two clock gates in shift: g0's enable is tied low through an AND, as
// tile 0's input chain gate is in the array; g1's enable is a free input.
// Each gates one scan flop.
module gate_tied (clk, scan_en, d, si, q0, q1);
  input clk, scan_en, d, si;
  output q0, q1;
  wire lo, en0, gc0, gc1;
  TIELOx1_ASAP7_75t_L tie (.L(lo));
  AND2x2_ASAP7_75t_L and_en (.A(lo), .B(d), .Y(en0));
  ICGx1_ASAP7_75t_L g0 (.ENA(en0), .SE(scan_en), .CLK(clk), .GCLK(gc0));
  ICGx1_ASAP7_75t_L g1 (.ENA(d), .SE(scan_en), .CLK(clk), .GCLK(gc1));
  SDFHx1_ASAP7_75t_L f0 (.CLK(gc0), .D(d), .SE(scan_en), .SI(si), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gc1), .D(d), .SE(scan_en), .SI(si), .QN(q1));
endmodule
