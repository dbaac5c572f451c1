# expect: FAIL slot/read
# Written by tests/cases/write_slot_cases.py: a TopMetal1 RECT, which the check does not read
VERSION 5.8 ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2410560 1731280 ) ;
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -360 -100 ) ( 360 100 )
  + PLACED ( 360 187740 ) N ;
END PINS
SPECIALNETS 1 ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED + RECT TopMetal1 ( 1161080 10710 ) ( 1167080 1720120 ) ;
END SPECIALNETS
END DESIGN
