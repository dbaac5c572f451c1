# A Metal1 rail 0.44 um wide, a Metal2 strap 2 um wide and a two-cut Via1 between them at (60, 20).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
VIAS 1 ;
- rail_via2 + RECT Metal1 ( -500 -220 ) ( 500 220 ) + RECT Via1 ( -405 -95 ) ( -215 95 )
  + RECT Via1 ( 215 -95 ) ( 405 95 ) + RECT Metal2 ( -500 -220 ) ( 500 220 ) ;
END VIAS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 110000 20000 )
  NEW Metal2 2000 + SHAPE STRIPE ( 60000 10000 ) ( 60000 30000 )
  NEW Metal1 0 + SHAPE STRIPE ( 60000 20000 ) rail_via2 ;
END SPECIALNETS
END DESIGN
