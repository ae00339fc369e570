VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ags_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7128 1890 ) ;
ROW ROW_0 asap7sc7p5t 324 270 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 324 540 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 324 810 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 324 1080 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_chain.stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 324 270 ) N ;
    - u_chain.stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 324 540 ) FS ;
    - u_chain.stage_2 SDFHx1_ASAP7_75t_R + PLACED ( 324 810 ) N ;
    - u_chain.stage_3 SDFHx1_ASAP7_75t_R + PLACED ( 324 1080 ) FS ;
    - FILLER_0_25 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1674 270 ) N ;
    - FILLER_1_25 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1674 540 ) FS ;
END COMPONENTS
END DESIGN
