// ==============================================================================
// area_account.v  Small flat netlist for the area account bad cases
// ==============================================================================

module ddsfw_top(clk_core, rst_core_n, tick_1ms, count_out);
  input clk_core;
  input rst_core_n;
  input tick_1ms;
  output count_out;
  wire _0040_;
  wire _0041_;
  wire \u_core.count_q[0] ;
  wire \u_core.count_q[1] ;
  assign count_out = \u_core.count_q[1] ;
  sg13g2_dfrbpq_1 \u_core.count_q[0]$_DFF_PP0_  (
    .CLK(clk_core),
    .D(_0040_),
    .RESET_B(rst_core_n),
    .Q(\u_core.count_q[0] )
  );
  sg13g2_dfrbpq_1 \u_core.count_q[1]$_DFF_PP0_  (
    .CLK(clk_core),
    .D(_0041_),
    .RESET_B(rst_core_n),
    .Q(\u_core.count_q[1] )
  );
  sg13g2_xor2_1 _0042_ (
    .A(\u_core.count_q[0] ),
    .B(tick_1ms),
    .X(_0040_)
  );
  sg13g2_nand2_1 _0043_ (
    .A(\u_core.count_q[0] ),
    .B(\u_core.count_q[1] ),
    .Y(_0041_)
  );
endmodule
