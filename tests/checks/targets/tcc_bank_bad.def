# Bank with a south pin, a misturned key pair, SLVT cells and a wire on M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 140000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2962 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 139730 FS DO 2962 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- key_0 fakeram_256x128 + FIXED ( 0 0 ) FN ;
- key_1 fakeram_256x128 + FIXED ( 21720 0 ) N ;
- key_2 fakeram_256x128 + FIXED ( 40000 0 ) N ;
- key_3 fakeram_256x128 + FIXED ( 61720 0 ) N ;
- key_4 fakeram_256x128 + FIXED ( 80000 0 ) FN ;
- key_5 fakeram_256x128 + FIXED ( 101720 0 ) N ;
- key_6 fakeram_256x128 + FIXED ( 120000 0 ) FN ;
- key_7 fakeram_256x128 + FIXED ( 141720 0 ) N ;
- state_0 fakeram7_128x64 + FIXED ( 0 90000 ) FN ;
- state_1 fakeram7_128x64 + FIXED ( 21720 90000 ) N ;
- state_2 fakeram7_128x64 + FIXED ( 40000 90000 ) FN ;
- state_3 fakeram7_128x64 + FIXED ( 61720 90000 ) N ;
- state_4 fakeram7_128x64 + FIXED ( 80000 90000 ) FN ;
- state_5 fakeram7_128x64 + FIXED ( 101720 90000 ) N ;
- state_6 fakeram7_128x64 + FIXED ( 120000 90000 ) FN ;
- state_7 fakeram7_128x64 + FIXED ( 141720 90000 ) N ;
- fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 10000 139730 ) FS ;
- fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 11000 139730 ) FS ;
- chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 12000 139730 ) FS ;
- chain_buffer BUFx2_ASAP7_75t_L + PLACED ( 16000 139730 ) FS ;
END COMPONENTS
PINS 17 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 80000 140000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 2000 140000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 100000 140000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 6000 140000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 104000 140000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 10000 140000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 108000 140000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 14000 140000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 112000 140000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 18000 140000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 116000 140000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 0 ) ( 50 200 ) + FIXED ( 22000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 120000 140000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 26000 140000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 124000 140000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 30000 140000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 128000 140000 ) N ;
END PINS
NETS 18 ;
- clk ( PIN clk ) ( chain_flop CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) ;
- chain_q ( chain_flop QN ) ( chain_buffer A ) + ROUTED M7 ( 13000 139800 ) ( 16000 * ) ;
- scan_out[0] ( chain_buffer Y ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
END NETS
END DESIGN
