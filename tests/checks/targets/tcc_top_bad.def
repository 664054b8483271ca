# Top with an empty 30 um channel between banks and an RX pin on the west edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 199730 FS DO 5555 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_bank0 tcc_bank + FIXED ( 0 0 ) N ;
- u_bank1 tcc_bank + FIXED ( 130000 0 ) N ;
- edge_flop SDFHx1_ASAP7_75t_L + PLACED ( 150000 199730 ) FS ;
END COMPONENTS
PINS 20 ;
- rx_lkp_valid + NET rx_lkp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( 0 -50 ) ( 200 50 ) + FIXED ( 0 150000 ) N ;
- tx_lkp_valid + NET tx_lkp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( 0 -50 ) ( 200 50 ) + FIXED ( 0 120000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 110000 200000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 140000 200000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 113000 200000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 143000 200000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 116000 200000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 146000 200000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 119000 200000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 149000 200000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 122000 200000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 152000 200000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 125000 200000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 155000 200000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 128000 200000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 158000 200000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 131000 200000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 161000 200000 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 134000 200000 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -50 -200 ) ( 50 0 ) + FIXED ( 164000 200000 ) N ;
END PINS
NETS 20 ;
- rx_lkp_valid ( PIN rx_lkp_valid ) ( edge_flop D ) ;
- tx_lkp_valid ( PIN tx_lkp_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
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
- scan_in[8] ( PIN scan_in[8] ) ;
- scan_out[8] ( PIN scan_out[8] ) ;
END NETS
END DESIGN
