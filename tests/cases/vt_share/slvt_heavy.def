VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN implied_pricer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - inverter_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_b INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - inverter_c INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - inverter_d INVx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - inverter_e INVx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
END COMPONENTS
END DESIGN
