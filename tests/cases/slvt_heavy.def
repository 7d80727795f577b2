# Routed block cut down to eight logic cells, half of them SLVT, among taps, fillers and decaps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1890 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 12 DO 112 STEP 48 LAYER M4 ;
GCELLGRID X 0 DO 2 STEP 4320 ;
NONDEFAULTRULES 1 ;
    - half
      + LAYER M5 WIDTH 48 SPACING 48 ;
END NONDEFAULTRULES
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - g1 NAND2x1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - g2 INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - g3 INVx1_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
    - g4 BUFx4_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - g5 AO32x1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - g6 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - g7 INVx1_ASAP7_75t_R + PLACED ( 702 270 ) FS ;
    - g8 BUFx4_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 0 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1242 270 ) FS ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 0 ) N ;
    - FILLER_1_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 148 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5400 270 ) ;
END SPECIALNETS
NETS 1 ;
    - a ( PIN a ) ( g1 A )
      + ROUTED M4 ( 100 148 ) ( 250 * ) via4_3
      NEW M3 ( 250 148 ) ( * 60 ) ;
END NETS
END DESIGN
