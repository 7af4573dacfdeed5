VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 32000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 182 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 182 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_macro fakeregfile_64x64 + FIXED ( 1080 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
END COMPONENTS
END DESIGN
