VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN implied_pricer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 5000 ) ( 10000 5000 ) ( 10000 10000 ) ( 0 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - inverter_a INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - inverter_b INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
