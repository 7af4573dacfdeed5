VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merlin_prach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
COMPONENTS 6 ;
    - u_lane0 prach_lane + FIXED ( 2000 75000 ) N ;
    - u_lane1 prach_lane + FIXED ( 34000 75000 ) FN ;
    - u_lane2 prach_lane + FIXED ( 2000 3000 ) FS ;
    - u_lane3 prach_lane + FIXED ( 34000 3000 ) S ;
    - u_channel BUFx2_ASAP7_75t_R + PLACED ( 24000 80000 ) N ;
    - u_spine BUFx2_ASAP7_75t_R + PLACED ( 24000 50000 ) N ;
END COMPONENTS
END DESIGN
