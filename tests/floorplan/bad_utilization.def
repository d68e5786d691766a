# Deliberately bad: one SRAM missing, so utilization is 28%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aralia_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 728480 498940 ) ;
COMPONENTS 2 ;
    - u_stage_lower RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 30000 20000 ) FS ;
    - u_inverter sg13g2_inv_1 + PLACED ( 500000 300000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 80000 493940 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 360000 493940 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 640000 493940 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 220000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 500000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 220000 493940 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 500000 493940 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 80000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 360000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 640000 5000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -260 ) ( 100 260 )
      + PLACED ( 260 360000 ) E ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -260 ) ( 100 260 )
      + PLACED ( 728220 360000 ) W ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -260 ) ( 100 260 )
      + PLACED ( 600000 260 ) N ;
END PINS
END DESIGN
