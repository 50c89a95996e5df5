VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seashore_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 4000000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 8250 BY 1047 STEP 480 3780 ;

COMPONENTS 8 ;
- u_core0 decoder_block + FIXED ( 200000 2800000 ) FS ;
- u_core1 decoder_block + FIXED ( 1240000 2800000 ) FS ;
- u_core2 decoder_block + FIXED ( 200000 200000 ) N ;
- u_core3 decoder_block + FIXED ( 1240000 200000 ) N ;
- u_stage0/u_macro memory + FIXED ( 400000 1500000 ) N ;
- u_stage1/u_macro memory + FIXED ( 700000 1500000 ) N ;
- u_parser logic_lump + PLACED ( 400000 1800000 ) N ;
- u_tap/chain_end scan_flop + PLACED ( 30000 2000000 ) N ;
END COMPONENTS

PINS 13 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1900000 ) N ;
- tck + NET tck + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1910000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1920000 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1930000 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1940000 ) N ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1950000 ) N ;
- tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1960000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1970000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -150 ) ( 300 150 ) + PLACED ( 0 1980000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 -300 ) ( 150 0 ) + PLACED ( 0 1990000 ) N ;
- out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 -300 ) ( 150 0 ) + PLACED ( 3510000 4000000 ) N ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -150 -300 ) ( 150 0 ) + PLACED ( 3520000 4000000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal2 ( -15000 -15000 ) ( 15000 15000 ) + FIXED ( 1000000 3985000 ) N ;
END PINS

BLOCKAGES 7 ;
- PLACEMENT RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER Metal1 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER Metal2 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER Metal3 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER Metal4 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER Metal5 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
- LAYER TopMetal1 RECT ( 3250000 0 ) ( 4000000 1280000 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20000 1300000 ) ( 3980000 1300000 )
    NEW Metal5 2200 + SHAPE STRIPE ( 2900000 1200000 ) ( 2900000 2700000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 2950000 20000 ) ( 2950000 3980000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 500000 ) ( 3980000 500000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 20000 1303780 ) ( 3980000 1303780 )
    NEW Metal5 2200 + SHAPE STRIPE ( 2800000 1200000 ) ( 2800000 2700000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 2850000 20000 ) ( 2850000 3980000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 700000 ) ( 3980000 700000 ) ;
END SPECIALNETS

NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- in_valid ( PIN in_valid ) ( u_parser A ) ;
END NETS

END DESIGN
