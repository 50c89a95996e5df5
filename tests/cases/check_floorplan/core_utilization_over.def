# Test input for the utilization check, written for it: core.def on 157 rows instead of 160.
# The same cells and macros fill 53.1% of the core, over the 52.5% limit and inside 52 +/- 2%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620000 625000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 1250 BY 157 STEP 480 3780 ;

COMPONENTS 9 ;
- u_post_lo/u_macro memory + FIXED ( 20000 20000 ) FS ;
- u_post_hi/u_macro memory + FIXED ( 240000 20000 ) FS ;
- u_msg/u_macro memory + FIXED ( 180000 500000 ) N ;
- u_ctrl/u_macro memory + FIXED ( 400000 500000 ) N ;
- u_lanes logic_lump + PLACED ( 20000 140000 ) N ;
- u_ports/scan0_a scan_flop + PLACED ( 30000 400000 ) N ;
- u_ports/scan0_b scan_flop + PLACED ( 45000 400000 ) N ;
- u_ports/scan0_buffer buffer + PLACED ( 60000 400000 ) N ;
- u_ports/scan1_a scan_flop + PLACED ( 75000 400000 ) N ;
END COMPONENTS

PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 100000 625000 ) N ;
- ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 120000 625000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 140000 625000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 160000 625000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 180000 625000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 200000 625000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal1 ( -5000 -300000 ) ( 5000 300000 ) + FIXED ( 150000 312400 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal1 ( -5000 -300000 ) ( 5000 300000 ) + FIXED ( 350000 312400 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 610000 13780 )
    NEW Metal5 2200 + SHAPE STRIPE ( 100000 10000 ) ( 100000 614800 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 150000 10000 ) ( 150000 614800 )
    NEW Metal1 0 + SHAPE STRIPE ( 100000 13780 ) Via1_Via4_stack ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 610000 * )
    NEW Metal5 2200 + SHAPE STRIPE ( 300000 10000 ) ( * 614800 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 350000 10000 ) ( 350000 614800 ) ;
END SPECIALNETS

NETS 6 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ports/scan0_a SCD ) ;
- chain_0_1 ( u_ports/scan0_a Q ) ( u_ports/scan0_b SCD ) ( u_lanes A ) ;
- chain_0_2 ( u_ports/scan0_b Q ) ( u_ports/scan0_buffer A ) ;
- scan_out[0] ( u_ports/scan0_buffer X ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_ports/scan1_a SCD ) ;
- scan_out[1] ( u_ports/scan1_a Q ) ( PIN scan_out[1] ) ;
END NETS

END DESIGN
