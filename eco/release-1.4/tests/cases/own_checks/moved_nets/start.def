VERSION 5.8 ;
DESIGN stub ;
NETS 3 ;
- a ( u1 A ) ( u2 Y ) + ROUTED Metal2 ( 0 0 ) ( 100 0 ) ;
- b ( u3 A ) ( u2 X ) + ROUTED Metal2 ( 0 10 ) ( 100 10 ) ;
- clknet_leaf_1 ( u4 CLK ) ( b1 X ) + ROUTED Metal3 ( 0 20 ) ( 50 20 ) ;
END NETS
END DESIGN
