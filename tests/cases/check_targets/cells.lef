VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END SDFHx1_ASAP7_75t_L

MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_L

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.972 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L

MACRO FILLERxp5_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILLERxp5_ASAP7_75t_L

# Stands for a placed cluster of logic, so that a small file reaches a real utilization.
MACRO LOGIC_CLUSTER
  CLASS CORE ;
  SIZE 10.800 BY 10.800 ;
END LOGIC_CLUSTER

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END fakeram_256x64

MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 16.720 BY 21.600 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END fakeram7_128x64

MACRO tiu_lane_pair
  CLASS BLOCK ;
  SIZE 133.056 BY 95.040 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
  END scan_out[7]
END tiu_lane_pair

END LIBRARY
