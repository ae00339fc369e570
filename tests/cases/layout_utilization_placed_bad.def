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
COMPONENTS 17 ;
    - u_chain.stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 324 270 ) N ;
    - u_chain.stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 1674 270 ) N ;
    - u_chain.stage_2 SDFHx1_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
    - u_chain.stage_3 SDFHx1_ASAP7_75t_R + PLACED ( 4374 270 ) N ;
    - u_chain.stage_4 SDFHx1_ASAP7_75t_R + PLACED ( 324 540 ) FS ;
    - u_chain.stage_5 SDFHx1_ASAP7_75t_R + PLACED ( 1674 540 ) FS ;
    - u_chain.stage_6 SDFHx1_ASAP7_75t_R + PLACED ( 3024 540 ) FS ;
    - u_chain.stage_7 SDFHx1_ASAP7_75t_R + PLACED ( 4374 540 ) FS ;
    - u_chain.stage_8 SDFHx1_ASAP7_75t_R + PLACED ( 324 810 ) N ;
    - u_chain.stage_9 SDFHx1_ASAP7_75t_R + PLACED ( 1674 810 ) N ;
    - u_chain.stage_10 SDFHx1_ASAP7_75t_R + PLACED ( 3024 810 ) N ;
    - u_chain.stage_11 SDFHx1_ASAP7_75t_R + PLACED ( 4374 810 ) N ;
    - u_chain.stage_12 SDFHx1_ASAP7_75t_R + PLACED ( 324 1080 ) FS ;
    - u_chain.stage_13 SDFHx1_ASAP7_75t_R + PLACED ( 1674 1080 ) FS ;
    - u_chain.stage_14 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) FS ;
    - u_chain.stage_15 SDFHx1_ASAP7_75t_R + PLACED ( 4374 1080 ) FS ;
    - u_chain.stage_16 SDFHx1_ASAP7_75t_R + PLACED ( 2322 540 ) FS ;
END COMPONENTS
END DESIGN
