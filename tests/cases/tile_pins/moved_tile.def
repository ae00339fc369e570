# Layout of a small top for the tile pin position tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
COMPONENTS 4 ;
    - u_tile_0_1 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2000 30000 ) FS ;
    - u_tile_0 small_tile + FIXED ( 5184 19200 ) N ;
    - u_tile_1 small_tile + FIXED ( 37056 19200 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L
      + PLACED ( 30000 5000 ) N ;
END COMPONENTS
END DESIGN
