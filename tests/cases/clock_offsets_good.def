# expect: PASS
# Three buffers between the bank's clock pin and the register leaves put it about 0.47 ns ahead.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 200340 ) N ;
- u_root sg13g2_buf_8 + PLACED ( 100320 11340 ) N ;
- u_delay0 sg13g2_buf_1 + PLACED ( 150240 11340 ) N ;
- u_delay1 sg13g2_buf_1 + PLACED ( 155040 11340 ) N ;
- u_delay2 sg13g2_buf_1 + PLACED ( 159840 11340 ) N ;
- u_flop0 sg13g2_dfrbpq_1 + PLACED ( 300000 11340 ) N ;
- u_flop1 sg13g2_dfrbpq_1 + PLACED ( 312000 11340 ) N ;
- u_flop2 sg13g2_dfrbpq_1 + PLACED ( 324000 11340 ) N ;
- u_flop3 sg13g2_dfrbpq_1 + PLACED ( 336000 11340 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 15000 ) E ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;
- clock_root ( u_root X ) ( u_ram A_CLK ) ( u_delay0 A ) + USE CLOCK ;
- clock_delay0 ( u_delay0 X )  ( u_delay1 A ) + USE CLOCK ;
- clock_delay1 ( u_delay1 X )  ( u_delay2 A ) + USE CLOCK ;
- clock_delay2 ( u_delay2 X ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
