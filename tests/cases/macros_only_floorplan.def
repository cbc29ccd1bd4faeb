VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pchd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1675680 1126440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3449 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1111320 FS DO 3449 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_bbuf0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 978130 ) N ;
- u_bbuf1.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
- u_sbank0.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 723360 996320 ) N ;
- u_sbank1.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 970560 996320 ) N ;
- u_sbank2.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 723360 11340 ) FS ;
- u_sbank3.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 970560 11340 ) FS ;
- u_tbmem.u_mem RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1217760 996320 ) N ;
END COMPONENTS
END DESIGN
