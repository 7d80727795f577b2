# Shard cut down to one macro in eight rows: cells cover 33% of the core but 80% of the core less the macro and its halo
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcor_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - u_bank.macro memory_stand_in + FIXED ( 3240 540 ) N + HALO 1000 1000 1000 1000 ;
    - west_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - west_0_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - east_0 SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - east_0_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 0 ) N ;
    - west_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - west_1_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
    - east_1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
    - east_1_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 270 ) FS ;
    - west_2 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - west_2_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - east_2 SDFHx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - east_2_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 540 ) N ;
    - west_3 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - west_3_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
    - east_3 SDFHx1_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - east_3_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 810 ) FS ;
    - west_4 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - west_4_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - east_4 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - east_4_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 1080 ) N ;
    - west_5 SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - west_5_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - east_5 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - east_5_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 1350 ) FS ;
    - west_6 SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - west_6_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - east_6 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - east_6_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 1620 ) N ;
    - west_7 SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - west_7_logic AO32x1_ASAP7_75t_R + PLACED ( 1350 1890 ) FS ;
    - east_7 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - east_7_logic AO32x1_ASAP7_75t_R + PLACED ( 9990 1890 ) FS ;
END COMPONENTS
END DESIGN
