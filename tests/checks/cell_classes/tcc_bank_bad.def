# Bank with one cell of each class and a repeater named split5, a name that no layout stage gives
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 50000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- key_0 fakeram_256x128 + FIXED ( 0 0 ) N ;
- u_lines.line_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 50000 ) N ;
- u_lines.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
- _101_ NAND2xp5_ASAP7_75t_L + PLACED ( 14000 50000 ) N ;
- input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 16000 50000 ) N ;
- clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 18000 50000 ) N ;
- clkbuf_macro_0 BUFx12_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
- hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 22000 50000 ) N ;
- rebuffer1 INVx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 24000 50000 ) N ;
- remap1 AND2x2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 26000 50000 ) N ;
- u_state.u_macro_1 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 28000 50000 ) N ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 30000 50000 ) N ;
- FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 32000 50000 ) N ;
- split5 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 34000 50000 ) N ;
END COMPONENTS
END DESIGN
