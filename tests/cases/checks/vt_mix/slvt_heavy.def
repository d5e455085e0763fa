VERSION 5.8 ;
DESIGN prach_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - inv_4 INVx1_ASAP7_75t_L + PLACED ( 270 270 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
END COMPONENTS
END DESIGN
