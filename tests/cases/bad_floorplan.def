VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pchd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1000440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2063 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 989100 FS DO 2063 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_bbuf0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) N ;
- u_sbank0.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 715000 500000 ) FS ;
- u_sbank1.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 400000 600000 ) N ;
END COMPONENTS
PINS 3 ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 999920 500000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 400000 ) N ;
- blk_valid + NET blk_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( 0 -100 ) ( 400 100 ) + PLACED ( 999920 300000 ) N ;
END PINS
NETS 3 ;
- smp_valid ( PIN smp_valid ) ;
- clk_core ( PIN clk_core ) ;
- blk_valid ( PIN blk_valid ) ;
END NETS
END DESIGN
