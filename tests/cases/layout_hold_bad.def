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
COMPONENTS 35 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 270 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 540 ) FS ;
    - u_chain.stage_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - u_chain.stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - u_chain.stage_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - u_chain.stage_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 270 ) N ;
    - u_chain.stage_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 432 540 ) FS ;
    - u_chain.stage_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 540 ) FS ;
    - u_chain.stage_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 540 ) FS ;
    - u_chain.stage_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 540 ) FS ;
    - u_chain.stage_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - u_chain.stage_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1512 810 ) N ;
    - u_chain.stage_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2592 810 ) N ;
    - u_chain.stage_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 810 ) N ;
    - u_chain.holdover_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 432 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 4752 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 5022 270 ) N ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 4752 540 ) FS ;
    - hold4 BUFx2_ASAP7_75t_SL + PLACED ( 5022 540 ) FS ;
    - hold5 BUFx2_ASAP7_75t_SL + PLACED ( 4752 810 ) N ;
    - hold6 BUFx2_ASAP7_75t_SL + PLACED ( 5022 810 ) N ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 1512 1080 ) FS ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 1782 1080 ) FS ;
    - FILLER_3_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2052 1080 ) FS ;
    - FILLER_3_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 1080 ) FS ;
    - FILLER_3_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 1080 ) FS ;
    - FILLER_3_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 1080 ) FS ;
    - FILLER_3_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2484 1080 ) FS ;
    - FILLER_3_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 1080 ) FS ;
    - FILLER_3_6 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 1080 ) FS ;
    - FILLER_3_7 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2808 1080 ) FS ;
    - FILLER_3_8 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2916 1080 ) FS ;
    - FILLER_3_9 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3024 1080 ) FS ;
    - FILLER_3_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3132 1080 ) FS ;
    - FILLER_3_11 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) FS ;
END COMPONENTS
END DESIGN
