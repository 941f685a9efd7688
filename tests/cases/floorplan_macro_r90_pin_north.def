# Bad floorplan for the floorplan check: a staging SRAM in R90 and res_valid on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52650 13500 ) ;
ROW ROW_0 asap7sc7p5t 37152 1350 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 37152 1620 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 37152 1890 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 37152 2160 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 37152 2430 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 37152 2700 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 37152 2970 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 37152 3240 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 37152 3510 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 37152 3780 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 37152 4050 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 37152 4320 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 37152 4590 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 37152 4860 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 37152 5130 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 37152 5400 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 37152 5670 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 37152 5940 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 37152 6210 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 37152 6480 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 37152 6750 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 37152 7020 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 37152 7290 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 37152 7560 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 37152 7830 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 37152 8100 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 37152 8370 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 37152 8640 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 37152 8910 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 37152 9180 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 37152 9450 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 37152 9720 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 37152 9990 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 37152 10260 FS DO 262 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 37152 10530 N DO 262 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1350 10800 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1350 11070 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1350 11340 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1350 11610 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1350 11880 FS DO 925 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_stage_a_low.u_macro fakeregfile_128x64 + FIXED ( 1350 1350 ) W ;
    - chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 40000 1350 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_R + PLACED ( 44000 1350 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 40000 1620 ) FS ;
    - chain1_second SDFHx1_ASAP7_75t_R + PLACED ( 44000 1620 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 21000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 22000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 23000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 24000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 80 )
        + PLACED ( 25000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -80 ) ( 12 0 )
        + PLACED ( 26000 13500 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_link ( chain0_first QN ) ( chain0_second SI ) ( chain0_second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_second QN ) ( chain1_first D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_link ( chain1_first QN ) ( chain1_second SI ) ( chain1_second D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_second QN ) ( chain0_first D ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
