# ============================================================================
# broken.def : partition floorplan that breaks every check once
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2drx_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- f2 SDFLx1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
- f3 SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
- stray BUFx2_ASAP7_75t_L + PLACED ( 200 200 ) N ;
END COMPONENTS
PINS 7 ;
- rx_wclk + NET rx_wclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 19900 5004 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 5004 ) N ;
- afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 3008 ) N ;
- afe_data[16] + NET afe_data[16] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 2004 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 19900 8004 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 19900 8404 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 19900 8804 ) N ;
END PINS
NETS 10 ;
- rx_wclk ( PIN rx_wclk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ;
- core_clk ( PIN core_clk ) ( f3 CLK ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain_1 ( f0 QN ) ( f1 SI ) ;
- chain_2 ( f1 QN ) ( f2 SI ) ;
- chain_3 ( f2 QN ) ( f3 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( f3 QN ) ;
- afe_data[0] ( PIN afe_data[0] ) ( f0 D ) ;
- afe_data[16] ( PIN afe_data[16] ) ( f1 D ) ;
END NETS
END DESIGN
