VERSION 5.8 ;
DESIGN prach_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 4 ;
    - u_hist0 fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 8500 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 8608 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 8770 0 ) N ;
END COMPONENTS
END DESIGN
