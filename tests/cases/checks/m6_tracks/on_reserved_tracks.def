VERSION 5.8 ;
DESIGN prach_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 32 + SHAPE STRIPE ( 0 80 ) ( 10000 80 )
      NEW M5 0 + SHAPE STRIPE ( 2000 208 ) VIA56 ;
END SPECIALNETS
NETS 2 ;
    - clear ( inv_0 A ) ( inv_1 Y ) + USE SIGNAL
      + ROUTED M6 ( 1000 144 ) ( 5000 144 )
      NEW M5 ( 1000 144 ) VIA56 ;
    - crossing ( inv_2 A ) ( inv_3 Y ) + USE SIGNAL
      + ROUTED M6 ( 1000 592 ) ( 5000 592 ) ;
END NETS
END DESIGN
