# Top cut down to six shard outlines and its center region, with u_shard4 in R0 instead of MY
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130800 26160 ) ;
ROW CENTER_0 asap7sc7p5t 62700 12000 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_1 asap7sc7p5t 62700 12270 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_2 asap7sc7p5t 62700 12540 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_3 asap7sc7p5t 62700 12810 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_4 asap7sc7p5t 62700 13080 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_5 asap7sc7p5t 62700 13350 FS DO 100 BY 1 STEP 54 0 ;
ROW CENTER_6 asap7sc7p5t 62700 13620 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_7 asap7sc7p5t 62700 13890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - u_shard0 fcor_shard + FIXED ( 3000 12000 ) N ;
    - u_shard1 fcor_shard + FIXED ( 22900 12000 ) N ;
    - u_shard2 fcor_shard + FIXED ( 42800 12000 ) N ;
    - u_shard3 fcor_shard + FIXED ( 70500 12000 ) FN ;
    - u_shard4 fcor_shard + FIXED ( 90400 12000 ) N ;
    - u_shard5 fcor_shard + FIXED ( 110300 12000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 12000 ) N ;
    - seed_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 12000 ) N ;
    - seed_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 12000 ) N ;
    - hash_0 AO32x1_ASAP7_75t_R + PLACED ( 65508 12000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 12270 ) FS ;
    - seed_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 12270 ) FS ;
    - seed_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 12270 ) FS ;
    - hash_1 AO32x1_ASAP7_75t_R + PLACED ( 65508 12270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 12540 ) N ;
    - seed_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 12540 ) N ;
    - seed_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 12540 ) N ;
    - hash_2 AO32x1_ASAP7_75t_R + PLACED ( 65508 12540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 12810 ) FS ;
    - seed_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 12810 ) FS ;
    - seed_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 12810 ) FS ;
    - hash_3 AO32x1_ASAP7_75t_R + PLACED ( 65508 12810 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 13080 ) N ;
    - seed_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 13080 ) N ;
    - seed_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 13080 ) N ;
    - hash_4 AO32x1_ASAP7_75t_R + PLACED ( 65508 13080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 13350 ) FS ;
    - seed_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 13350 ) FS ;
    - seed_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 13350 ) FS ;
    - hash_5 AO32x1_ASAP7_75t_R + PLACED ( 65508 13350 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 13620 ) N ;
    - seed_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 13620 ) N ;
    - seed_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 13620 ) N ;
    - hash_6 AO32x1_ASAP7_75t_R + PLACED ( 65508 13620 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 62700 13890 ) FS ;
    - seed_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 62808 13890 ) FS ;
    - seed_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 64158 13890 ) FS ;
    - hash_7 AO32x1_ASAP7_75t_R + PLACED ( 65508 13890 ) FS ;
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
