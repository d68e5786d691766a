# Deliberately bad: the SRAM is missing, so utilization is 0.1%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aralia_src ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 940000 340000 ) ;
ROW ROW_0 CoreSite 20000 20160 N DO 1875 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23940 FS DO 1875 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_buffer_0 sg13g2_buf_4 + PLACED ( 20000 20160 ) N ;
    - u_buffer_1 sg13g2_buf_4 + PLACED ( 23840 20160 ) N ;
    - u_buffer_2 sg13g2_buf_4 + PLACED ( 27680 20160 ) N ;
    - u_buffer_3 sg13g2_buf_4 + PLACED ( 31520 20160 ) N ;
    - u_buffer_4 sg13g2_buf_4 + PLACED ( 35360 20160 ) N ;
    - u_buffer_5 sg13g2_buf_4 + PLACED ( 39200 20160 ) N ;
    - u_buffer_6 sg13g2_buf_4 + PLACED ( 43040 20160 ) N ;
    - u_buffer_7 sg13g2_buf_4 + PLACED ( 46880 20160 ) N ;
    - u_buffer_8 sg13g2_buf_4 + PLACED ( 50720 20160 ) N ;
    - u_buffer_9 sg13g2_buf_4 + PLACED ( 54560 20160 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 60000 20160 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 60960 20160 ) N ;
END COMPONENTS
END DESIGN
