VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - eco1 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
NETS 2 ;
    - in ( PIN in ) ( eco1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 3300 * ) ;
    - n1 ( eco1 Y ) ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 1100 4000 ) ( * 5000 ) ;
END NETS
END DESIGN
