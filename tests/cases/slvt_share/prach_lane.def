VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 32000 ) ;
COMPONENTS 8 ;
    - u_macro fakeregfile_64x64 + FIXED ( 2160 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_1 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u_2 INVx1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - u_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
END COMPONENTS
END DESIGN
