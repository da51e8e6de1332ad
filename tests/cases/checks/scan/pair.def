VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - c0_f0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - c0_f1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - c0_buf BUFx2_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - c0_f2 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - c1_gate ICGx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - c1_f0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - c1_f1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 10692 0 ) FN ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( c0_f0 CLK ) ( c0_f1 CLK ) ( c0_f2 CLK ) ( c1_gate CLK ) ( c1_f0 CLK ) + USE CLOCK ;
    - gated_clk ( c1_gate GCLK ) ( c1_f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( c0_f0 SE ) ( c0_f1 SE ) ( c0_f2 SE ) ( c1_gate SE ) ( c1_f0 SE ) ( c1_f1 SE ) + USE SIGNAL ;
    - d ( PIN d ) ( c0_f0 D ) ( c0_f1 D ) ( c0_f2 D ) ( c1_gate ENA ) ( c1_f0 D ) ( c1_f1 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0_f0 SI ) + USE SIGNAL ;
    - c0_q0 ( c0_f0 QN ) ( c0_f1 SI ) + USE SIGNAL ;
    - c0_q1 ( c0_f1 QN ) ( c0_buf A ) + USE SIGNAL ;
    - c0_b1 ( c0_buf Y ) ( c0_f2 SI ) + USE SIGNAL ;
    - scan_out[0] ( c0_f2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_f0 SI ) + USE SIGNAL ;
    - c1_q0 ( c1_f0 QN ) ( c1_f1 SI ) + USE SIGNAL ;
    - scan_out[1] ( c1_f1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
