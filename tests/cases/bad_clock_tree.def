VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pchd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 100000 ) ;
COMPONENTS 32 ;
- clock_stage_0 sg13g2_buf_1 + PLACED ( 20000 49140 ) N ;
- clock_stage_1 sg13g2_buf_1 + PLACED ( 60320 49140 ) N ;
- clock_stage_2 sg13g2_buf_1 + PLACED ( 100640 49140 ) N ;
- clock_stage_3 sg13g2_buf_1 + PLACED ( 140960 49140 ) N ;
- clock_stage_4 sg13g2_buf_1 + PLACED ( 181280 49140 ) N ;
- clock_stage_5 sg13g2_buf_1 + PLACED ( 221600 49140 ) N ;
- clock_stage_6 sg13g2_buf_1 + PLACED ( 261920 49140 ) N ;
- clock_stage_7 sg13g2_buf_1 + PLACED ( 302240 49140 ) N ;
- clock_stage_8 sg13g2_buf_1 + PLACED ( 342560 49140 ) N ;
- clock_stage_9 sg13g2_buf_1 + PLACED ( 382880 49140 ) N ;
- clock_stage_10 sg13g2_buf_1 + PLACED ( 423200 49140 ) N ;
- clock_stage_11 sg13g2_buf_1 + PLACED ( 463520 49140 ) N ;
- clock_stage_12 sg13g2_buf_1 + PLACED ( 503840 49140 ) N ;
- clock_stage_13 sg13g2_buf_1 + PLACED ( 544160 49140 ) N ;
- clock_stage_14 sg13g2_buf_1 + PLACED ( 584480 49140 ) N ;
- clock_stage_15 sg13g2_buf_1 + PLACED ( 624800 49140 ) N ;
- clock_stage_16 sg13g2_buf_1 + PLACED ( 665120 49140 ) N ;
- clock_stage_17 sg13g2_buf_1 + PLACED ( 705440 49140 ) N ;
- clock_stage_18 sg13g2_buf_1 + PLACED ( 745760 49140 ) N ;
- clock_stage_19 sg13g2_buf_1 + PLACED ( 786080 49140 ) N ;
- clock_stage_20 sg13g2_buf_1 + PLACED ( 826400 49140 ) N ;
- clock_stage_21 sg13g2_buf_1 + PLACED ( 866720 49140 ) N ;
- clock_stage_22 sg13g2_buf_1 + PLACED ( 907040 49140 ) N ;
- clock_stage_23 sg13g2_buf_1 + PLACED ( 947360 49140 ) N ;
- clock_stage_24 sg13g2_buf_1 + PLACED ( 987680 49140 ) N ;
- clock_stage_25 sg13g2_buf_1 + PLACED ( 1028000 49140 ) N ;
- clock_stage_26 sg13g2_buf_1 + PLACED ( 1068320 49140 ) N ;
- clock_stage_27 sg13g2_buf_1 + PLACED ( 1108640 49140 ) N ;
- clock_stage_28 sg13g2_buf_1 + PLACED ( 1148960 49140 ) N ;
- clock_stage_29 sg13g2_buf_1 + PLACED ( 1189280 49140 ) N ;
- near_flop sg13g2_dfrbpq_1 + PLACED ( 20160 60480 ) N ;
- far_flop sg13g2_dfrbpq_1 + PLACED ( 1229760 60480 ) N ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 50000 ) N ;
END PINS
NETS 31 ;
- clk_core ( PIN clk_core ) ( clock_stage_0 A ) ( near_flop CLK ) ;
- clock_wire_1 ( clock_stage_0 X ) ( clock_stage_1 A ) ;
- clock_wire_2 ( clock_stage_1 X ) ( clock_stage_2 A ) ;
- clock_wire_3 ( clock_stage_2 X ) ( clock_stage_3 A ) ;
- clock_wire_4 ( clock_stage_3 X ) ( clock_stage_4 A ) ;
- clock_wire_5 ( clock_stage_4 X ) ( clock_stage_5 A ) ;
- clock_wire_6 ( clock_stage_5 X ) ( clock_stage_6 A ) ;
- clock_wire_7 ( clock_stage_6 X ) ( clock_stage_7 A ) ;
- clock_wire_8 ( clock_stage_7 X ) ( clock_stage_8 A ) ;
- clock_wire_9 ( clock_stage_8 X ) ( clock_stage_9 A ) ;
- clock_wire_10 ( clock_stage_9 X ) ( clock_stage_10 A ) ;
- clock_wire_11 ( clock_stage_10 X ) ( clock_stage_11 A ) ;
- clock_wire_12 ( clock_stage_11 X ) ( clock_stage_12 A ) ;
- clock_wire_13 ( clock_stage_12 X ) ( clock_stage_13 A ) ;
- clock_wire_14 ( clock_stage_13 X ) ( clock_stage_14 A ) ;
- clock_wire_15 ( clock_stage_14 X ) ( clock_stage_15 A ) ;
- clock_wire_16 ( clock_stage_15 X ) ( clock_stage_16 A ) ;
- clock_wire_17 ( clock_stage_16 X ) ( clock_stage_17 A ) ;
- clock_wire_18 ( clock_stage_17 X ) ( clock_stage_18 A ) ;
- clock_wire_19 ( clock_stage_18 X ) ( clock_stage_19 A ) ;
- clock_wire_20 ( clock_stage_19 X ) ( clock_stage_20 A ) ;
- clock_wire_21 ( clock_stage_20 X ) ( clock_stage_21 A ) ;
- clock_wire_22 ( clock_stage_21 X ) ( clock_stage_22 A ) ;
- clock_wire_23 ( clock_stage_22 X ) ( clock_stage_23 A ) ;
- clock_wire_24 ( clock_stage_23 X ) ( clock_stage_24 A ) ;
- clock_wire_25 ( clock_stage_24 X ) ( clock_stage_25 A ) ;
- clock_wire_26 ( clock_stage_25 X ) ( clock_stage_26 A ) ;
- clock_wire_27 ( clock_stage_26 X ) ( clock_stage_27 A ) ;
- clock_wire_28 ( clock_stage_27 X ) ( clock_stage_28 A ) ;
- clock_wire_29 ( clock_stage_28 X ) ( clock_stage_29 A ) ;
- clock_wire_30 ( clock_stage_29 X ) ( far_flop CLK ) ;
END NETS
END DESIGN
