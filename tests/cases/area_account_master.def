# ==============================================================================
# area_account_master.def  Layout cell on a master that no LEF holds
# ==============================================================================
#
# A fragment in the form of the block's final DEF. _0042_ is resized to
# sg13g2_xor2_4, which the kit does not have.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddsfw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 6 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10080 11340 ) N ;
    - _0042_ sg13g2_xor2_4 + PLACED ( 11040 11340 ) N ;
    - _0043_ sg13g2_nand2_2 + PLACED ( 16800 11340 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 10080 15120 ) FS ;
    - u_core.count_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_core.count_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 15120 ) FS ;
END COMPONENTS

NETS 2 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_core.count_q\[0\]$_DFF_PP0_ CLK )
      ( u_core.count_q\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
END NETS

END DESIGN
