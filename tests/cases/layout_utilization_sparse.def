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
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5616 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 540 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5616 540 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 810 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5616 810 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 324 1080 ) FS ;
    - TAP_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5616 1080 ) FS ;
    - u_chain.stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - u_chain.stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 1782 270 ) N ;
    - u_chain.stage_2 SDFHx1_ASAP7_75t_R + PLACED ( 432 540 ) FS ;
    - u_chain.stage_3 SDFHx1_ASAP7_75t_R + PLACED ( 1782 540 ) FS ;
    - u_chain.stage_4 SDFHx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - u_chain.stage_5 SDFHx1_ASAP7_75t_R + PLACED ( 1782 810 ) N ;
    - u_chain.stage_6 SDFHx1_ASAP7_75t_R + PLACED ( 432 1080 ) FS ;
    - u_chain.stage_7 SDFHx1_ASAP7_75t_R + PLACED ( 1782 1080 ) FS ;
    - rebuffer0 BUFx2_ASAP7_75t_R + PLACED ( 3132 540 ) FS ;
END COMPONENTS
END DESIGN
