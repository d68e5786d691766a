# Released layout with one SRAM, two signal pins and one supply tap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aralia_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 728480 498940 ) ;
ROW ROW_0 CoreSite 30240 30240 FS DO 1391 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 34020 N DO 1391 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_stage_upper RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 30000 259170 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 500000 34020 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 80000 493940 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 360000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
END PINS
NETS 1 ;
    - hclk ( PIN hclk ) ;
END NETS
END DESIGN
