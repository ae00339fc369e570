VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ags_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4780 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_tile_0 ags_tile + FIXED ( 10000 20000 ) N ;
    - u_tile_1 ags_tile + FIXED ( 39840 20000 ) N ;
    - u_tile_2 ags_tile + FIXED ( 69680 20000 ) N ;
    - u_tile_3 ags_tile + FIXED ( 99520 20000 ) N ;
    - u_tile_4 ags_tile + FIXED ( 129360 20000 ) N ;
    - u_tile_5 ags_tile + FIXED ( 159200 20000 ) N ;
    - u_tile_6 ags_tile + FIXED ( 189040 20000 ) N ;
    - u_tile_7 ags_tile + FIXED ( 218880 20000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_ring.buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - u_west.buffer BUFx2_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - u_strip.buffer BUFx2_ASAP7_75t_R + PLACED ( 35046 1080 ) N ;
END COMPONENTS
END DESIGN
