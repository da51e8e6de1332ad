VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiu_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133056 95040 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2464 BY 352 STEP 54 270 ;
TRACKS Y 16 DO 1485 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2772 STEP 48 LAYER M6 ;
COMPONENTS 67 ;
- u_lane0/u_bank0/u_ram fakeram_256x64 + PLACED ( 10544 53040 ) FN ;
- u_lane0/u_bank1/u_ram fakeram_256x64 + PLACED ( 39264 53040 ) N ;
- u_lane1/u_bank0/u_ram fakeram_256x64 + PLACED ( 77072 53040 ) FN ;
- u_lane1/u_bank1/u_ram fakeram_256x64 + PLACED ( 105792 53040 ) N ;
- u_lane0/u_ibuf/u_ram fakeram7_128x64 + PLACED ( 0 27120 ) FN ;
- u_lane1/u_ibuf/u_ram fakeram7_128x64 + PLACED ( 116336 27120 ) N ;
- u_logic/cluster_0 LOGIC_CLUSTER + PLACED ( 18000 1080 ) N ;
- u_logic/cluster_1 LOGIC_CLUSTER + PLACED ( 29000 1080 ) N ;
- u_logic/cluster_2 LOGIC_CLUSTER + PLACED ( 40000 1080 ) N ;
- u_logic/cluster_3 LOGIC_CLUSTER + PLACED ( 51000 1080 ) N ;
- u_logic/cluster_4 LOGIC_CLUSTER + PLACED ( 62000 1080 ) N ;
- u_logic/cluster_5 LOGIC_CLUSTER + PLACED ( 73000 1080 ) N ;
- u_logic/cluster_6 LOGIC_CLUSTER + PLACED ( 84000 1080 ) N ;
- u_logic/cluster_7 LOGIC_CLUSTER + PLACED ( 95000 1080 ) N ;
- u_logic/cluster_8 LOGIC_CLUSTER + PLACED ( 18000 11880 ) N ;
- u_logic/cluster_9 LOGIC_CLUSTER + PLACED ( 29000 11880 ) N ;
- u_logic/cluster_10 LOGIC_CLUSTER + PLACED ( 40000 11880 ) N ;
- u_logic/cluster_11 LOGIC_CLUSTER + PLACED ( 51000 11880 ) N ;
- u_logic/cluster_12 LOGIC_CLUSTER + PLACED ( 62000 11880 ) N ;
- u_logic/cluster_13 LOGIC_CLUSTER + PLACED ( 73000 11880 ) N ;
- u_logic/cluster_14 LOGIC_CLUSTER + PLACED ( 84000 11880 ) N ;
- u_logic/cluster_15 LOGIC_CLUSTER + PLACED ( 95000 11880 ) N ;
- u_logic/cluster_16 LOGIC_CLUSTER + PLACED ( 18000 22680 ) N ;
- u_logic/cluster_17 LOGIC_CLUSTER + PLACED ( 29000 22680 ) N ;
- u_logic/cluster_18 LOGIC_CLUSTER + PLACED ( 40000 22680 ) N ;
- u_logic/cluster_19 LOGIC_CLUSTER + PLACED ( 51000 22680 ) N ;
- u_logic/cluster_20 LOGIC_CLUSTER + PLACED ( 62000 22680 ) N ;
- u_logic/cluster_21 LOGIC_CLUSTER + PLACED ( 73000 22680 ) N ;
- u_logic/cluster_22 LOGIC_CLUSTER + PLACED ( 84000 22680 ) N ;
- u_logic/cluster_23 LOGIC_CLUSTER + PLACED ( 95000 22680 ) N ;
- u_logic/cluster_24 LOGIC_CLUSTER + PLACED ( 18000 33480 ) N ;
- u_logic/cluster_25 LOGIC_CLUSTER + PLACED ( 29000 33480 ) N ;
- u_logic/cluster_26 LOGIC_CLUSTER + PLACED ( 40000 33480 ) N ;
- u_logic/cluster_27 LOGIC_CLUSTER + PLACED ( 51000 33480 ) N ;
- u_logic/cluster_28 LOGIC_CLUSTER + PLACED ( 62000 33480 ) N ;
- u_logic/cluster_29 LOGIC_CLUSTER + PLACED ( 73000 33480 ) N ;
- u_logic/cluster_30 LOGIC_CLUSTER + PLACED ( 84000 33480 ) N ;
- u_logic/cluster_31 LOGIC_CLUSTER + PLACED ( 95000 33480 ) N ;
- u_logic/cluster_32 LOGIC_CLUSTER + PLACED ( 18000 44280 ) N ;
- u_logic/cluster_33 LOGIC_CLUSTER + PLACED ( 29000 44280 ) N ;
- u_logic/cluster_34 LOGIC_CLUSTER + PLACED ( 40000 44280 ) N ;
- u_logic/cluster_35 LOGIC_CLUSTER + PLACED ( 51000 44280 ) N ;
- u_logic/cluster_36 LOGIC_CLUSTER + PLACED ( 62000 44280 ) N ;
- u_logic/cluster_37 LOGIC_CLUSTER + PLACED ( 73000 44280 ) N ;
- u_logic/cluster_38 LOGIC_CLUSTER + PLACED ( 84000 44280 ) N ;
- u_logic/cluster_39 LOGIC_CLUSTER + PLACED ( 95000 44280 ) N ;
- u_scan/flop_0_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
- u_scan/flop_0_b SDFHx1_ASAP7_75t_L + PLACED ( 25000 540 ) N ;
- u_scan/flop_1_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
- u_scan/flop_1_b SDFHx1_ASAP7_75t_L + PLACED ( 35000 540 ) N ;
- u_scan/flop_2_a SDFHx1_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
- u_scan/flop_2_b SDFHx1_ASAP7_75t_L + PLACED ( 45000 540 ) N ;
- u_scan/flop_3_a SDFHx1_ASAP7_75t_L + PLACED ( 50000 540 ) N ;
- u_scan/flop_3_b SDFHx1_ASAP7_75t_L + PLACED ( 55000 540 ) N ;
- u_scan/flop_4_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 540 ) N ;
- u_scan/flop_4_b SDFHx1_ASAP7_75t_L + PLACED ( 65000 540 ) N ;
- u_scan/flop_5_a SDFHx1_ASAP7_75t_L + PLACED ( 70000 540 ) N ;
- u_scan/flop_5_b SDFHx1_ASAP7_75t_L + PLACED ( 75000 540 ) N ;
- u_scan/flop_6_a SDFHx1_ASAP7_75t_L + PLACED ( 80000 540 ) N ;
- u_scan/flop_6_b SDFHx1_ASAP7_75t_L + PLACED ( 85000 540 ) N ;
- u_scan/flop_7_a SDFHx1_ASAP7_75t_L + PLACED ( 90000 540 ) N ;
- u_scan/flop_7_b SDFHx1_ASAP7_75t_L + PLACED ( 95000 540 ) N ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 60000 810 ) N ;
- u_hold_buf BUFx2_ASAP7_75t_L + PLACED ( 40000 810 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 132948 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
PINS 30 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 66500 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 40000 0 ) N ;
- mr_valid + NET mr_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
- bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 50000 0 ) N ;
- bc_instr[0] + NET bc_instr[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 52000 0 ) N ;
- trk_start[0] + NET trk_start[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 60000 0 ) N ;
- trk_hold[0] + NET trk_hold[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 62000 0 ) N ;
- ur_valid + NET ur_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 70000 0 ) N ;
- ur_data[0] + NET ur_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 72000 0 ) N ;
- mq_valid + NET mq_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 100000 0 ) N ;
- mq_data[0] + NET mq_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 102000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 110000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 112000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 113000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 114000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 115000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 116000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 117000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 118000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 119000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 120000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 121000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 122000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 123000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 124000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 125000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 126000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 127000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( 0 -144 ) ( 133056 144 ) + FIXED ( 0 20000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M6 ( 0 -144 ) ( 133056 144 ) + FIXED ( 0 26000 ) N ;
END PINS
BLOCKAGES 32 ;
- PLACEMENT + PARTIAL 40 RECT ( 27264 53040 ) ( 39264 95040 ) ;
- LAYER M6 RECT ( 0 0 ) ( 133056 992 ) ;
- LAYER M6 RECT ( 0 3072 ) ( 133056 4064 ) ;
- LAYER M6 RECT ( 0 6144 ) ( 133056 7136 ) ;
- LAYER M6 RECT ( 0 9216 ) ( 133056 10208 ) ;
- LAYER M6 RECT ( 0 12288 ) ( 133056 13280 ) ;
- LAYER M6 RECT ( 0 15360 ) ( 133056 16352 ) ;
- LAYER M6 RECT ( 0 18432 ) ( 133056 19424 ) ;
- LAYER M6 RECT ( 0 21504 ) ( 133056 22496 ) ;
- LAYER M6 RECT ( 0 24576 ) ( 133056 25568 ) ;
- LAYER M6 RECT ( 0 27648 ) ( 133056 28640 ) ;
- LAYER M6 RECT ( 0 30720 ) ( 133056 31712 ) ;
- LAYER M6 RECT ( 0 33792 ) ( 133056 34784 ) ;
- LAYER M6 RECT ( 0 36864 ) ( 133056 37856 ) ;
- LAYER M6 RECT ( 0 39936 ) ( 133056 40928 ) ;
- LAYER M6 RECT ( 0 43008 ) ( 133056 44000 ) ;
- LAYER M6 RECT ( 0 46080 ) ( 133056 47072 ) ;
- LAYER M6 RECT ( 0 49152 ) ( 133056 50144 ) ;
- LAYER M6 RECT ( 0 52224 ) ( 133056 53216 ) ;
- LAYER M6 RECT ( 0 55296 ) ( 133056 56288 ) ;
- LAYER M6 RECT ( 0 58368 ) ( 133056 59360 ) ;
- LAYER M6 RECT ( 0 61440 ) ( 133056 62432 ) ;
- LAYER M6 RECT ( 0 64512 ) ( 133056 65504 ) ;
- LAYER M6 RECT ( 0 67584 ) ( 133056 68576 ) ;
- LAYER M6 RECT ( 0 70656 ) ( 133056 71648 ) ;
- LAYER M6 RECT ( 0 73728 ) ( 133056 74720 ) ;
- LAYER M6 RECT ( 0 76800 ) ( 133056 77792 ) ;
- LAYER M6 RECT ( 0 79872 ) ( 133056 80864 ) ;
- LAYER M6 RECT ( 0 82944 ) ( 133056 83936 ) ;
- LAYER M6 RECT ( 0 86016 ) ( 133056 87008 ) ;
- LAYER M6 RECT ( 0 89088 ) ( 133056 90080 ) ;
- LAYER M6 RECT ( 0 92160 ) ( 133056 93152 ) ;
END BLOCKAGES
NETS 38 ;
- clk ( PIN clk ) ( u_scan/flop_0_a CLK ) ( u_scan/flop_0_b CLK ) ( u_scan/flop_1_a CLK ) ( u_scan/flop_1_b CLK ) ( u_scan/flop_2_a CLK ) ( u_scan/flop_2_b CLK ) ( u_scan/flop_3_a CLK ) ( u_scan/flop_3_b CLK ) ( u_scan/flop_4_a CLK ) ( u_scan/flop_4_b CLK ) ( u_scan/flop_5_a CLK ) ( u_scan/flop_5_b CLK ) ( u_scan/flop_6_a CLK ) ( u_scan/flop_6_b CLK ) ( u_gate CLK ) ( u_lane0/u_bank0/u_ram clk ) ( u_lane1/u_ibuf/u_ram clk ) + USE CLOCK ;
- gclk ( u_gate GCLK ) ( u_scan/flop_7_a CLK ) ( u_scan/flop_7_b CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_gate SE ) ( u_scan/flop_0_a SE ) ( u_scan/flop_0_b SE ) ( u_scan/flop_1_a SE ) ( u_scan/flop_1_b SE ) ( u_scan/flop_2_a SE ) ( u_scan/flop_2_b SE ) ( u_scan/flop_3_a SE ) ( u_scan/flop_3_b SE ) ( u_scan/flop_4_a SE ) ( u_scan/flop_4_b SE ) ( u_scan/flop_5_a SE ) ( u_scan/flop_5_b SE ) ( u_scan/flop_6_a SE ) ( u_scan/flop_6_b SE ) ( u_scan/flop_7_a SE ) ( u_scan/flop_7_b SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan/flop_0_a SI ) + USE SIGNAL ;
- chain_0_a ( u_scan/flop_0_a QN ) ( u_scan/flop_0_b SI ) + USE SIGNAL ;
- scan_out[0] ( u_scan/flop_0_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan/flop_1_a SI ) + USE SIGNAL ;
- chain_1_a ( u_scan/flop_1_a QN ) ( u_scan/flop_1_b SI ) + USE SIGNAL ;
- scan_out[1] ( u_scan/flop_1_b QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_scan/flop_2_a SI ) + USE SIGNAL ;
- chain_2_a ( u_scan/flop_2_a QN ) ( u_hold_buf A ) ( u_scan/flop_3_a D ) + USE SIGNAL ;
- chain_2_hold ( u_hold_buf Y ) ( u_scan/flop_2_b SI ) + USE SIGNAL ;
- scan_out[2] ( u_scan/flop_2_b QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_scan/flop_3_a SI ) + USE SIGNAL ;
- chain_3_a ( u_scan/flop_3_a QN ) ( u_scan/flop_3_b SI ) + USE SIGNAL ;
- scan_out[3] ( u_scan/flop_3_b QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_scan/flop_4_a SI ) + USE SIGNAL ;
- chain_4_a ( u_scan/flop_4_a QN ) ( u_scan/flop_4_b SI ) + USE SIGNAL ;
- scan_out[4] ( u_scan/flop_4_b QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_scan/flop_5_a SI ) + USE SIGNAL ;
- chain_5_a ( u_scan/flop_5_a QN ) ( u_scan/flop_5_b SI ) + USE SIGNAL ;
- scan_out[5] ( u_scan/flop_5_b QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_scan/flop_6_a SI ) + USE SIGNAL ;
- chain_6_a ( u_scan/flop_6_a QN ) ( u_scan/flop_6_b SI ) + USE SIGNAL ;
- scan_out[6] ( u_scan/flop_6_b QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_scan/flop_7_a SI ) + USE SIGNAL ;
- chain_7_a ( u_scan/flop_7_a QN ) ( u_scan/flop_7_b SI ) + USE SIGNAL ;
- scan_out[7] ( u_scan/flop_7_b QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
- mr_valid ( PIN mr_valid ) + USE SIGNAL ;
- bc_valid ( PIN bc_valid ) + USE SIGNAL ;
- bc_instr[0] ( PIN bc_instr[0] ) + USE SIGNAL ;
- trk_start[0] ( PIN trk_start[0] ) + USE SIGNAL ;
- trk_hold[0] ( PIN trk_hold[0] ) + USE SIGNAL ;
- ur_valid ( PIN ur_valid ) + USE SIGNAL ;
- ur_data[0] ( PIN ur_data[0] ) + USE SIGNAL ;
- mq_valid ( PIN mq_valid ) + USE SIGNAL ;
- mq_data[0] ( PIN mq_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
