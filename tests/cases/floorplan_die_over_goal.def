# expect: FAIL outline/die_area
# settings: tests/cases/settings_small_die.tcl
# A die of 2,800,000 um2 against a die-area goal of 2,000,000 um2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1400000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1380240 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_lb_test_even RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1000000 ) N ;
- u_cell sg13g2_buf_1 + PLACED ( 1000000 500000 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 700000 ) E ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2000000 700000 ) W ;
- pt_in_valid + NET pt_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1200000 0 ) N ;
- pt_out_valid + NET pt_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 1200000 1400000 ) S ;
END PINS
SPECIALNETS 2 ;
- VDD ( u_cell VDD ) ( u_lb_test_even VDD! ) ( u_lb_test_even VDDARRAY! ) + USE POWER ;
- VSS ( u_cell VSS ) ( u_lb_test_even VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
- core_clk ( PIN core_clk ) ( u_cell A ) + USE SIGNAL ;
- m_axis_tvalid ( PIN m_axis_tvalid ) ( u_cell X ) + USE SIGNAL ;
- pt_in_valid ( PIN pt_in_valid ) + USE SIGNAL ;
- pt_out_valid ( PIN pt_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
