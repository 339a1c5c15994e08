VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- gate_and AND2x2_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
- r_good DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- r_blocked DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 3240 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4320 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5400 ) N ;
- q_good + NET q_good + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19980 2700 ) N ;
- q_blocked + NET q_blocked + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19980 4320 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
- clk_tree ( clkbuf_root Y ) ( r_good CLK ) ( gate_and A ) + USE CLOCK ;
- clk_gated ( gate_and Y ) ( r_blocked CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( gate_and B ) + USE SIGNAL ;
- din ( PIN din ) ( r_good D ) ( r_blocked D ) + USE SIGNAL ;
- q_good ( PIN q_good ) ( r_good QN ) + USE SIGNAL ;
- q_blocked ( PIN q_blocked ) ( r_blocked QN ) + USE SIGNAL ;
END NETS
END DESIGN
