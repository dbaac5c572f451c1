# expect: FAIL slot/read
# Written by tests/cases/write_slot_cases.py: a layout without SPECIALNETS
VERSION 5.8 ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2410560 1731280 ) ;
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 187740 ) N ;
END PINS
END DESIGN
