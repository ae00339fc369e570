# Spare inventory case: three full clusters, a few logic cells and a scan chain through two hold buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90720 6480 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 1620 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 1890 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 2160 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 2430 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 2700 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 2970 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 864 3240 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 864 3510 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 864 3780 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 864 4050 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 864 4320 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 864 4590 FS DO 1648 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 864 4860 N DO 1648 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 864 5130 FS DO 1648 BY 1 STEP 54 0 ;
TRACKS X 9 DO 2519 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 24 STEP 270 LAYER M2 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )
      + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 57 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 864 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 864 2160 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 864 3240 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 864 4320 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 972 1080 ) N ;
    - FILLER_4_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 17118 2160 ) N ;
    - FILLER_8_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 46872 3240 ) N ;
    - u_ctrl.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 30024 4320 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 45036 1620 ) N ;
    - u_data.bits\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 60048 2700 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 86400 4860 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 19980 2160 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 78030 2700 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 89532 3780 ) N ;
    - tile_spare_000_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 13500 2160 ) N ;
    - tile_spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 14850 2160 ) N ;
    - tile_spare_000_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 15174 2160 ) N ;
    - tile_spare_000_inv_0 INVx1_ASAP7_75t_R + FIXED ( 15498 2160 ) N ;
    - tile_spare_000_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 15660 2160 ) N ;
    - tile_spare_000_tielo TIELOx1_ASAP7_75t_R + FIXED ( 16092 2160 ) N ;
    - tile_spare_000_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 13500 2430 ) FS ;
    - tile_spare_000_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 14850 2430 ) FS ;
    - tile_spare_000_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 15174 2430 ) FS ;
    - tile_spare_000_inv_1 INVx1_ASAP7_75t_R + FIXED ( 15498 2430 ) FS ;
    - tile_spare_000_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 15660 2430 ) FS ;
    - tile_spare_000_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 16092 2430 ) FS ;
    - tile_spare_000_buf BUFx2_ASAP7_75t_R + FIXED ( 16686 2430 ) FS ;
    - tile_spare_000_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 16956 2430 ) FS ;
    - tile_spare_001_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 43200 3240 ) N ;
    - tile_spare_001_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 44550 3240 ) N ;
    - tile_spare_001_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 44874 3240 ) N ;
    - tile_spare_001_inv_0 INVx1_ASAP7_75t_R + FIXED ( 45198 3240 ) N ;
    - tile_spare_001_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 45360 3240 ) N ;
    - tile_spare_001_tielo TIELOx1_ASAP7_75t_R + FIXED ( 45792 3240 ) N ;
    - tile_spare_001_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 43200 3510 ) FS ;
    - tile_spare_001_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 44550 3510 ) FS ;
    - tile_spare_001_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 44874 3510 ) FS ;
    - tile_spare_001_inv_1 INVx1_ASAP7_75t_R + FIXED ( 45198 3510 ) FS ;
    - tile_spare_001_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 45360 3510 ) FS ;
    - tile_spare_001_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 45792 3510 ) FS ;
    - tile_spare_001_buf BUFx2_ASAP7_75t_R + FIXED ( 46386 3510 ) FS ;
    - tile_spare_001_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 46656 3510 ) FS ;
    - tile_spare_002_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 72900 2160 ) N ;
    - tile_spare_002_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 74250 2160 ) N ;
    - tile_spare_002_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 74574 2160 ) N ;
    - tile_spare_002_inv_0 INVx1_ASAP7_75t_R + FIXED ( 74898 2160 ) N ;
    - tile_spare_002_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 75060 2160 ) N ;
    - tile_spare_002_tielo TIELOx1_ASAP7_75t_R + FIXED ( 75492 2160 ) N ;
    - tile_spare_002_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 72900 2430 ) FS ;
    - tile_spare_002_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 74250 2430 ) FS ;
    - tile_spare_002_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 74574 2430 ) FS ;
    - tile_spare_002_inv_1 INVx1_ASAP7_75t_R + FIXED ( 74898 2430 ) FS ;
    - tile_spare_002_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 75060 2430 ) FS ;
    - tile_spare_002_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 75492 2430 ) FS ;
    - tile_spare_002_buf BUFx2_ASAP7_75t_R + FIXED ( 76086 2430 ) FS ;
    - tile_spare_002_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 76356 2430 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1620 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4320 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4860 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90720 3780 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90720 4860 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 864 1080 ) ( 89856 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 864 1620 ) ( 89856 1620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 864 1350 ) ( 89856 1350 ) ;
END SPECIALNETS
NETS 26 ;
    - clk ( PIN clk ) ( u_ctrl.state\[0\]$_DFF_P_ CLK ) ( u_data.bits\[3\]$_DFF_P_ CLK )
      ( tile_spare_000_flop_0 CLK ) ( tile_spare_000_flop_1 CLK ) ( tile_spare_001_flop_0 CLK )
      ( tile_spare_001_flop_1 CLK ) ( tile_spare_002_flop_0 CLK ) ( tile_spare_002_flop_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl.state\[0\]$_DFF_P_ SE ) ( u_data.bits\[3\]$_DFF_P_ SE )
      ( tile_spare_000_flop_0 SE ) ( tile_spare_000_flop_1 SE ) ( tile_spare_001_flop_0 SE )
      ( tile_spare_001_flop_1 SE ) ( tile_spare_002_flop_0 SE ) ( tile_spare_002_flop_1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ctrl.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( output1 Y ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_nand A ) ( u_and B ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_nand B ) ( u_inv A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_and Y ) + USE SIGNAL ;
    - n1 ( u_nand Y ) ( u_ctrl.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n3 ( u_inv Y ) ( u_data.bits\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 45117 1755 ) ( 60525 * )
      NEW M2 ( 45117 1755 ) VIA23_1_3_36_36
      NEW M2 ( 60525 1755 ) VIA23_1_3_36_36 ;
    - chain_0 ( u_ctrl.state\[0\]$_DFF_P_ QN ) ( tile_spare_000_flop_0 SI ) + USE SIGNAL ;
    - chain_1 ( tile_spare_000_flop_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - chain_2 ( hold1 Y ) ( tile_spare_000_flop_1 SI ) + USE SIGNAL ;
    - chain_3 ( tile_spare_000_flop_1 QN ) ( tile_spare_001_flop_0 SI ) + USE SIGNAL ;
    - chain_4 ( tile_spare_001_flop_0 QN ) ( tile_spare_001_flop_1 SI ) + USE SIGNAL ;
    - chain_5 ( tile_spare_001_flop_1 QN ) ( u_data.bits\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_data.q\[3\] ( u_data.bits\[3\]$_DFF_P_ QN ) ( u_and A ) ( tile_spare_002_flop_0 SI ) + USE SIGNAL ;
    - chain_7 ( tile_spare_002_flop_0 QN ) ( tile_spare_002_flop_1 SI ) + USE SIGNAL ;
    - chain_8 ( tile_spare_002_flop_1 QN ) ( hold2 A ) + USE SIGNAL ;
    - chain_9 ( hold2 Y ) ( output1 A ) + USE SIGNAL
      + ROUTED M2 ( 78138 2835 ) ( 89667 * )
      NEW M3 ( 89667 2835 ) ( * 3915 ) ;
    - tile_spare_000_low ( tile_spare_000_tielo L ) ( tile_spare_000_nor2_0 A ) ( tile_spare_000_nor2_0 B )
      ( tile_spare_000_nor2_1 A ) ( tile_spare_000_nor2_1 B ) ( tile_spare_000_inv_0 A ) ( tile_spare_000_inv_1 A )
      ( tile_spare_000_aoi21 A1 ) ( tile_spare_000_aoi21 A2 ) ( tile_spare_000_aoi21 B )
      ( tile_spare_000_xor2 A ) ( tile_spare_000_xor2 B ) ( tile_spare_000_buf A )
      ( tile_spare_000_flop_0 D ) ( tile_spare_000_flop_1 D ) + USE SIGNAL ;
    - tile_spare_000_high ( tile_spare_000_tiehi H ) ( tile_spare_000_nand2_0 A ) ( tile_spare_000_nand2_0 B )
      ( tile_spare_000_nand2_1 A ) ( tile_spare_000_nand2_1 B )
      ( tile_spare_000_oai21 A1 ) ( tile_spare_000_oai21 A2 ) ( tile_spare_000_oai21 B ) + USE SIGNAL ;
    - tile_spare_000_xor2_y ( tile_spare_000_xor2 Y ) + USE SIGNAL ;
    - tile_spare_001_low ( tile_spare_001_tielo L ) ( tile_spare_001_nor2_0 A ) ( tile_spare_001_nor2_0 B )
      ( tile_spare_001_nor2_1 A ) ( tile_spare_001_nor2_1 B ) ( tile_spare_001_inv_0 A ) ( tile_spare_001_inv_1 A )
      ( tile_spare_001_aoi21 A1 ) ( tile_spare_001_aoi21 A2 ) ( tile_spare_001_aoi21 B )
      ( tile_spare_001_xor2 A ) ( tile_spare_001_xor2 B ) ( tile_spare_001_buf A )
      ( tile_spare_001_flop_0 D ) ( tile_spare_001_flop_1 D ) + USE SIGNAL ;
    - tile_spare_001_high ( tile_spare_001_tiehi H ) ( tile_spare_001_nand2_0 A ) ( tile_spare_001_nand2_0 B )
      ( tile_spare_001_nand2_1 A ) ( tile_spare_001_nand2_1 B )
      ( tile_spare_001_oai21 A1 ) ( tile_spare_001_oai21 A2 ) ( tile_spare_001_oai21 B ) + USE SIGNAL ;
    - tile_spare_002_low ( tile_spare_002_tielo L ) ( tile_spare_002_nor2_0 A ) ( tile_spare_002_nor2_0 B )
      ( tile_spare_002_nor2_1 A ) ( tile_spare_002_nor2_1 B ) ( tile_spare_002_inv_0 A ) ( tile_spare_002_inv_1 A )
      ( tile_spare_002_aoi21 A1 ) ( tile_spare_002_aoi21 A2 ) ( tile_spare_002_aoi21 B )
      ( tile_spare_002_xor2 A ) ( tile_spare_002_xor2 B ) ( tile_spare_002_buf A )
      ( tile_spare_002_flop_0 D ) ( tile_spare_002_flop_1 D ) + USE SIGNAL ;
    - tile_spare_002_high ( tile_spare_002_tiehi H ) ( tile_spare_002_nand2_0 A ) ( tile_spare_002_nand2_0 B )
      ( tile_spare_002_nand2_1 A ) ( tile_spare_002_nand2_1 B )
      ( tile_spare_002_oai21 A1 ) ( tile_spare_002_oai21 A2 ) ( tile_spare_002_oai21 B ) + USE SIGNAL ;
END NETS
END DESIGN
