VERSION 5.8 ;
DESIGN band_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6144 ) ;
TRACKS Y 16 DO 96 STEP 64 LAYER M6 ;
PINS 1 ;
- VDD + NET VDD + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 1000 2000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M6 288 + SHAPE STRIPE ( 0 2000 ) ( 20000 2000 ) ;
END SPECIALNETS
NETS 1 ;
- n1 ( u1 A ) ( u2 Y )
  + ROUTED M5 ( 3000 1500 ) ( 3000 2400 ) VIA56
  NEW M5 ( 5000 3100 ) ( 5000 3300 ) VIA56
  NEW M6 ( 3000 2400 ) ( 9000 2400 ) ;
END NETS
END DESIGN
