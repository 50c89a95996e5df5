VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seashore_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 100000 112000 ) ( 300000 112000 ) ;
END SPECIALNETS
END DESIGN
