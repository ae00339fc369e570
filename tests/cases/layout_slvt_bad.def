VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ags_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6048 1890 ) ;
ROW ROW_0 asap7sc7p5t 324 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 324 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 324 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 324 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 270 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 540 ) FS ;
    - u_lane.sum_0 FAx1_ASAP7_75t_SL + PLACED ( 432 270 ) N ;
    - u_lane.sum_1 FAx1_ASAP7_75t_SL + PLACED ( 1512 270 ) N ;
    - u_lane.carry_0 MAJx2_ASAP7_75t_SL + PLACED ( 2592 270 ) N ;
    - u_lane.carry_1 MAJx2_ASAP7_75t_SL + PLACED ( 3672 270 ) N ;
    - u_lane.stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 432 540 ) FS ;
    - u_lane.stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 540 ) FS ;
    - u_lane.stage_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 540 ) FS ;
    - u_lane.stage_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 540 ) FS ;
    - u_lane.select_0 NAND2xp5_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - u_lane.select_1 NAND2xp5_ASAP7_75t_R + PLACED ( 972 810 ) N ;
    - FILLER_2_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1512 810 ) N ;
    - FILLER_2_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1620 810 ) N ;
    - FILLER_2_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1728 810 ) N ;
    - FILLER_2_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1836 810 ) N ;
    - FILLER_2_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1944 810 ) N ;
    - FILLER_2_5 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2052 810 ) N ;
    - FILLER_2_6 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2160 810 ) N ;
    - FILLER_2_7 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2268 810 ) N ;
    - FILLER_2_8 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2376 810 ) N ;
    - FILLER_2_9 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2484 810 ) N ;
    - FILLER_2_10 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2592 810 ) N ;
    - FILLER_2_11 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2700 810 ) N ;
    - FILLER_2_12 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2808 810 ) N ;
    - FILLER_2_13 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2916 810 ) N ;
    - FILLER_2_14 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3024 810 ) N ;
    - FILLER_2_15 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3132 810 ) N ;
    - FILLER_2_16 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3240 810 ) N ;
    - FILLER_2_17 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3348 810 ) N ;
    - FILLER_2_18 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3456 810 ) N ;
    - FILLER_2_19 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3564 810 ) N ;
END COMPONENTS
END DESIGN
