VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merlin_prach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - u_lane0 prach_lane + FIXED ( 1000 60000 ) N ;
    - u_lane1 prach_lane + FIXED ( 25000 60000 ) FN ;
    - u_lane2 prach_lane + FIXED ( 1000 1000 ) FS ;
    - u_lane3 prach_lane + FIXED ( 25000 1000 ) S ;
    - u_0 BUFx2_ASAP7_75t_SL + PLACED ( 50000 50000 ) N ;
    - u_1 BUFx2_ASAP7_75t_SL + PLACED ( 50000 50270 ) FS ;
    - u_2 BUFx2_ASAP7_75t_R + PLACED ( 50000 50540 ) N ;
    - u_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50810 ) FS ;
END COMPONENTS
END DESIGN
