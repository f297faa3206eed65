# ============================================================================
# clock_spacing.def   Hand-made neighbours of the clock trunk for the
#                     trunk spacing measure (clock.def with routed
#                     neighbours and a supply strap)
# ============================================================================
#
# The trunk clk and clk_spine is 0.40 um wide on Metal4 and Metal5 under
# the rule clock_trunk, and each neighbour keeps twice the minimum spacing
# (0.42 um) or more:
#   din  Metal4 wire beside the clk riser, edge to edge 0.42 um
#   q0   Metal5 patch (RECT) above clk_spine, 0.42 um
#   q1   Metal5 wire off the end of clk_spine, 0.30 um in x and in y,
#        0.424 um Euclidean
#   VDD  Metal5 strap over the clk Metal5 run, 1.80 um
#   fill Metal5 fill square above the clk Metal5 run, 0.42 um

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 10 ;
    - clkbuf_0 sg13g2_buf_8 + PLACED ( 520000 18900 ) N ;
    - clkbuf_r sg13g2_buf_8 + PLACED ( 560000 22680 ) N ;
    - clkbuf_1 sg13g2_buf_8 + PLACED ( 520000 60480 ) N ;
    - clkbuf_2 sg13g2_buf_8 + PLACED ( 540000 90720 ) N ;
    - macro_clock sg13g2_buf_8 + PLACED ( 480000 105840 ) N ;
    - g_bank\[0\].u_slice.capture\[0\] sg13g2_dfrbpq_1 + PLACED ( 540000 113400 ) N ;
    - g_bank\[0\].u_slice.capture\[1\] sg13g2_dfrbpq_1 + PLACED ( 560000 113400 ) N ;
    - g_bank\[0\].u_slice.capture\[2\] sg13g2_dfrbpq_1 + PLACED ( 580000 113400 ) N ;
    - g_bank\[0\].u_slice.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100000 150000 ) N ;
    - u_out sg13g2_buf_2 + PLACED ( 600000 113400 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + FIXED ( 500000 360 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 600000 360 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 620000 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 640000 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 480000 15000 ) ( 580000 15000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 TAPER ( 500000 0 ) ( 500000 720 )
      NEW Metal4 ( 500000 720 ) ( 500000 12000 )
      NEW Metal4 ( 500000 12000 ) Via4_YX
      NEW Metal5 ( 500000 12000 ) ( 521000 12000 )
      NEW Metal4 ( 521000 12000 ) Via4_YX
      NEW Metal4 ( 521000 12000 ) ( 521000 20800 )
      NEW Metal3 TAPER ( 521000 20800 ) Via3_XY
      NEW Metal2 TAPER ( 521000 20800 ) Via2_YX
      NEW Metal1 TAPER ( 521000 20800 ) Via1_XY ;
    - clk_spine ( clkbuf_0 X ) ( clkbuf_r A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 524000 20800 ) ( 524000 24000 )
      NEW Metal4 ( 524000 24000 ) Via4_YX
      NEW Metal5 ( 524000 24000 ) ( 561000 24000 )
      NEW Metal4 ( 561000 24000 ) Via4_YX
      NEW Metal4 ( 561000 24000 ) ( 561000 24600 )
      NEW Metal3 TAPER ( 524000 20800 ) Via3_XY
      NEW Metal2 TAPER ( 524000 20800 ) Via2_YX
      NEW Metal1 TAPER ( 524000 20800 ) Via1_XY
      NEW Metal3 TAPER ( 561000 24600 ) Via3_XY
      NEW Metal2 TAPER ( 561000 24600 ) Via2_YX
      NEW Metal1 TAPER ( 561000 24600 ) Via1_XY ;
    - clk_root ( clkbuf_r X ) ( clkbuf_1 A ) ( macro_clock A ) + USE CLOCK ;
    - clk_mid ( clkbuf_1 X ) ( clkbuf_2 A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_2 X ) ( g_bank\[0\].u_slice.capture\[0\] CLK ) ( g_bank\[0\].u_slice.capture\[1\] CLK ) ( g_bank\[0\].u_slice.capture\[2\] CLK ) + USE CLOCK ;
    - macro_clk ( macro_clock X ) ( g_bank\[0\].u_slice.u_sram.u_macro A_CLK ) + USE CLOCK ;
    - din ( PIN din ) ( g_bank\[0\].u_slice.capture\[0\] D ) + USE SIGNAL
      + ROUTED Metal4 ( 500720 2000 ) ( 500720 10000 ) ;
    - q0 ( g_bank\[0\].u_slice.capture\[0\] Q ) ( g_bank\[0\].u_slice.capture\[1\] D ) + USE SIGNAL
      + ROUTED Metal5 ( 540000 24000 ) RECT ( -100 620 100 900 ) ;
    - q1 ( g_bank\[0\].u_slice.capture\[1\] Q ) ( g_bank\[0\].u_slice.capture\[2\] D ) + USE SIGNAL
      + ROUTED Metal5 ( 561600 24600 ) ( 570000 24600 ) ;
    - q2 ( g_bank\[0\].u_slice.capture\[2\] Q ) ( u_out A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( u_out X ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( g_bank\[0\].u_slice.capture\[0\] RESET_B ) ( g_bank\[0\].u_slice.capture\[1\] RESET_B ) ( g_bank\[0\].u_slice.capture\[2\] RESET_B ) + USE SIGNAL ;
END NETS
FILLS 1 ;
    - LAYER Metal5 RECT ( 505000 12620 ) ( 506000 13620 ) ;
END FILLS
END DESIGN
