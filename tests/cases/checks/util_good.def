VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiu_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59994 59940 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 222 STEP 54 270 ;
COMPONENTS 22 ;
    - u_lane0/u_bank0 fakeram_256x64 + FIXED ( 10000 17940 ) FN ;
    - u_lane0/u_bank1 fakeram_256x64 + FIXED ( 38720 17940 ) N ;
    - logic0 CLUSTERx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - logic1 CLUSTERx1_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - logic2 CLUSTERx1_ASAP7_75t_L + PLACED ( 21600 0 ) N ;
    - logic3 CLUSTERx1_ASAP7_75t_L + PLACED ( 32400 0 ) N ;
    - logic4 CLUSTERx1_ASAP7_75t_L + PLACED ( 43200 0 ) N ;
    - logic5 CLUSTERx1_ASAP7_75t_L + PLACED ( 0 5400 ) N ;
    - logic6 CLUSTERx1_ASAP7_75t_L + PLACED ( 10800 5400 ) N ;
    - logic7 CLUSTERx1_ASAP7_75t_L + PLACED ( 45000 5400 ) N ;
    - logic8 CLUSTERx1_ASAP7_75t_L + PLACED ( 0 10800 ) N ;
    - logic9 CLUSTERx1_ASAP7_75t_L + PLACED ( 10800 10800 ) N ;
    - logic10 CLUSTERx1_ASAP7_75t_L + PLACED ( 45000 10800 ) N ;
    - select0 INVx1_ASAP7_75t_L + PLACED ( 30024 40500 ) N ;
    - select1 INVx1_ASAP7_75t_SL + PLACED ( 30024 40770 ) FS ;
    - hold0 INVx1_ASAP7_75t_R + PLACED ( 30024 41040 ) N ;
    - merge0 INVx1_ASAP7_75t_L + PLACED ( 25002 12150 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 16200 ) N ;
    - tap1 TAPCELL_ASAP7_75t_L + FIXED ( 59886 16200 ) FN ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 30186 40500 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 30186 40770 ) FS ;
    - decap0 DECAPx10_ASAP7_75t_L + PLACED ( 25164 12150 ) FS ;
END COMPONENTS
END DESIGN
