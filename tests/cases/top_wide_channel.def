# Top cut down to six shard outlines and its center region, with the shards 3 um north of their place, so that the south channel is 15 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130800 26160 ) ;
ROW CENTER_0 asap7sc7p5t 62700 15000 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_1 asap7sc7p5t 62700 15270 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_2 asap7sc7p5t 62700 15540 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_3 asap7sc7p5t 62700 15810 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_4 asap7sc7p5t 62700 16080 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_5 asap7sc7p5t 62700 16350 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_6 asap7sc7p5t 62700 16620 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_7 asap7sc7p5t 62700 16890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - u_shard0 fcor_shard + FIXED ( 3000 15000 ) N ;
    - u_shard1 fcor_shard + FIXED ( 22900 15000 ) N ;
    - u_shard2 fcor_shard + FIXED ( 42800 15000 ) N ;
    - u_shard3 fcor_shard + FIXED ( 70500 15000 ) FN ;
    - u_shard4 fcor_shard + FIXED ( 90400 15000 ) FN ;
    - u_shard5 fcor_shard + FIXED ( 110300 15000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 15000 ) N ;
    - seed_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 15000 ) N ;
    - seed_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 15000 ) N ;
    - hash_0 AO32x1_ASAP7_75t_R + PLACED ( 65508 15000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 15270 ) FS ;
    - seed_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 15270 ) FS ;
    - seed_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 15270 ) FS ;
    - hash_1 AO32x1_ASAP7_75t_R + PLACED ( 65508 15270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 15540 ) N ;
    - seed_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 15540 ) N ;
    - seed_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 15540 ) N ;
    - hash_2 AO32x1_ASAP7_75t_R + PLACED ( 65508 15540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 15810 ) FS ;
    - seed_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 15810 ) FS ;
    - seed_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 15810 ) FS ;
    - hash_3 AO32x1_ASAP7_75t_R + PLACED ( 65508 15810 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 16080 ) N ;
    - seed_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 16080 ) N ;
    - seed_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 16080 ) N ;
    - hash_4 AO32x1_ASAP7_75t_R + PLACED ( 65508 16080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 16350 ) FS ;
    - seed_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 16350 ) FS ;
    - seed_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 16350 ) FS ;
    - hash_5 AO32x1_ASAP7_75t_R + PLACED ( 65508 16350 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 16620 ) N ;
    - seed_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 16620 ) N ;
    - seed_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 16620 ) N ;
    - hash_6 AO32x1_ASAP7_75t_R + PLACED ( 65508 16620 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 16890 ) FS ;
    - seed_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 16890 ) FS ;
    - seed_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 16890 ) FS ;
    - hash_7 AO32x1_ASAP7_75t_R + PLACED ( 65508 16890 ) FS ;
END COMPONENTS
PINS 4 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 65004 26060 ) N ;
    - alert_valid + NET alert_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 65004 100 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 20004 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 5004 ) N ;
END PINS
END DESIGN
