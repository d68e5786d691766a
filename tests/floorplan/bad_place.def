# Deliberately bad placed design, with one fault of each kind that the
# placed check finds: an SRAM turned a quarter and outside the core, a flop
# without supply connections, and an output without a budget (bad_place.sdc).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aralia_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 728480 498940 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 23940 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 27720 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 31500 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 35280 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 39060 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 42840 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 46620 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 50400 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 54180 FS DO 1400 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_ram RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 250000 60000 ) E ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 60000 23940 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -260 ) ( 100 260 )
      + PLACED ( 60000 260 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -260 ) ( 100 260 )
      + PLACED ( 80000 260 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -260 ) ( 100 260 )
      + PLACED ( 260 40000 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -260 ) ( 100 260 )
      + PLACED ( 728220 40000 ) W ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_flop RESET_B ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_flop D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
