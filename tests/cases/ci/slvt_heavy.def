VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 6372 1080 ) N ;
- tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 6372 1350 ) FS ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- fill_1 FILLER_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1296 1350 ) FS ;
- nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 2376 1350 ) FS ;
- buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
- inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 3132 1080 ) N ;
- inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 3132 1350 ) FS ;
- buffer_2 BUFx4_ASAP7_75t_SL + PLACED ( 3348 1080 ) N ;
- buffer_3 BUFx4_ASAP7_75t_SL + PLACED ( 3348 1350 ) FS ;
END COMPONENTS
END DESIGN
