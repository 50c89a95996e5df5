VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via5_6_2000_2000_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 370 370 370 370  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 100000 ) via5_6_2000_2000_2_2_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 150000 ) ( 200000 150000 ) ;
END SPECIALNETS
END DESIGN
