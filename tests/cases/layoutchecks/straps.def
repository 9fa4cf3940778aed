VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4800 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4800 + SHAPE STRIPE ( 10000 28800 ) ( 190000 28800 ) ;
END SPECIALNETS
END DESIGN
