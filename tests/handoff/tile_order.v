// ============================================================================
// tile_order.v : chains that start in the tile and end in top flops
// ============================================================================

module cgra_array (clk, axi_clk, scan_in, scan_out);
  input clk;
  input axi_clk;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_leaf;
  wire tile_out_0;
  wire tile_out_1;
  wire axi_q_0;
  wire lockup_q_0;
  wire core_q_1;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));
  cgra_tile \g_tile[0].u_tile  (.clk(clk_leaf), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({tile_out_1, tile_out_0}));
  SDFHx1_ASAP7_75t_L \u_axi.write_addr[0]  (.CLK(axi_clk), .D(1'b0), .SE(1'b1), .SI(tile_out_0), .QN(axi_q_0));
  DLLx1_ASAP7_75t_L scan_lockup_axi_0 (.CLK(axi_clk), .D(axi_q_0), .Q(lockup_q_0));
  SDFHx1_ASAP7_75t_L \u_core.state[0]  (.CLK(clk_leaf), .D(1'b0), .SE(1'b1), .SI(lockup_q_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_core.state[1]  (.CLK(clk_leaf), .D(1'b0), .SE(1'b1), .SI(tile_out_1), .QN(core_q_1));
  BUFx2_ASAP7_75t_L hold_0 (.A(core_q_1), .Y(scan_out[1]));
endmodule
