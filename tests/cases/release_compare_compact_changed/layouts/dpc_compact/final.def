VERSION 5.8 ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2162400 1542240 ) ;
END DESIGN
