VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
ROW ROW_0 CoreSite 10000 10080 N DO 2000 BY 150 STEP 480 3780 ;

COMPONENTS 19 ;
- spare_00_scan_flop_0 scan_flop + FIXED ( 100320 100440 ) N ;
- spare_00_scan_flop_1 scan_flop + FIXED ( 117120 100440 ) N ;
- spare_00_nand2_0 nand2 + FIXED ( 100320 104220 ) FS ;
- spare_00_inv_0 inv + FIXED ( 102240 104220 ) FS ;
- spare_00_tielo_0 tielo + FIXED ( 103680 104220 ) FS ;
- spare_00_tiehi_0 tiehi + FIXED ( 105600 104220 ) FS ;
- spare_01_scan_flop_0 scan_flop + FIXED ( 500160 100440 ) N ;
- spare_01_scan_flop_1 scan_flop + FIXED ( 516960 100440 ) N ;
- spare_01_nand2_0 nand2 + FIXED ( 500160 104220 ) FS ;
- spare_01_inv_0 inv + FIXED ( 502080 104220 ) FS ;
- spare_01_tielo_0 tielo + FIXED ( 503520 104220 ) FS ;
- spare_01_tiehi_0 tiehi + FIXED ( 505440 104220 ) FS ;
- u_reg_a scan_flop + PLACED ( 250080 198720 ) N ;
- u_logic_0 logic + PLACED ( 100320 251640 ) N ;
- u_logic_1 logic + PLACED ( 600000 251640 ) N ;
- u_scan_out_buffer buffer + PLACED ( 450240 149580 ) N ;
- u_tie_design tielo + PLACED ( 950400 551880 ) N ;
- fill_0 fill + PLACED ( 950400 555660 ) N ;
- fill_1 fill + PLACED ( 10080 10080 ) N ;
END COMPONENTS

PINS 4 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 100000 600000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 120000 600000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 140000 600000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -150 -300 ) ( 150 0 ) + PLACED ( 160000 600000 ) N ;
END PINS

NETS 14 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_reg_a SCD ) ;
- u_reg_a_q ( u_reg_a Q ) ( spare_00_scan_flop_0 SCD ) ( u_logic_0 A ) ;
- spare_00_scan_flop_0_q ( spare_00_scan_flop_0 Q ) ( spare_00_scan_flop_1 SCD ) ;
- spare_00_scan_flop_1_q ( spare_00_scan_flop_1 Q ) ( spare_01_scan_flop_0 SCD ) ;
- spare_01_scan_flop_0_q ( spare_01_scan_flop_0 Q ) ( u_scan_out_buffer A ) ;
- spare_01_scan_flop_1_q ( spare_01_scan_flop_1 Q ) ( spare_01_scan_flop_1 SCD ) ;
- scan_out[0] ( u_scan_out_buffer X ) ( PIN scan_out[0] ) ;
- scan_en ( PIN scan_en ) ( u_reg_a SCE ) ( spare_00_scan_flop_0 SCE ) ( spare_00_scan_flop_1 SCE )
  ( spare_01_scan_flop_0 SCE ) ( spare_01_scan_flop_1 SCE ) ;
- core_clk ( PIN core_clk ) ( u_reg_a CLK ) ( spare_00_scan_flop_0 CLK ) ( spare_00_scan_flop_1 CLK )
  ( spare_01_scan_flop_0 CLK ) ( spare_01_scan_flop_1 CLK ) ;
- spare_00_tielo_0_net ( spare_00_tielo_0 L_LO ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_inv_0 A )
  ( spare_00_scan_flop_0 D ) ( spare_00_scan_flop_1 D ) ;
- spare_00_tiehi_0_net ( spare_00_tiehi_0 L_HI ) ( spare_00_scan_flop_0 RESET_B ) ( spare_00_scan_flop_1 RESET_B ) ;
- spare_01_tielo_0_net ( spare_01_tielo_0 L_LO ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_inv_0 A )
  ( spare_01_scan_flop_0 D ) ( spare_01_scan_flop_1 D ) ;
- spare_01_tiehi_0_net ( spare_01_tiehi_0 L_HI ) ( spare_01_scan_flop_0 RESET_B ) ( spare_01_scan_flop_1 RESET_B ) ;
- design_low ( u_tie_design L_LO ) ( u_reg_a D ) ( u_reg_a RESET_B ) ;
END NETS

END DESIGN
