VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 400000 ) ;

ROW row_0 CoreSite 100320 100000 N DO 2000 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 100320 103780 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 100320 107560 N DO 2000 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 100320 111340 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 100320 115120 N DO 2000 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 100320 118900 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 100320 122680 N DO 2000 BY 1 STEP 480 0 ;
ROW row_7 CoreSite 100320 126460 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_8 CoreSite 100320 130240 N DO 2000 BY 1 STEP 480 0 ;
ROW row_9 CoreSite 100320 134020 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_10 CoreSite 100320 137800 N DO 2000 BY 1 STEP 480 0 ;
ROW row_11 CoreSite 100320 141580 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_12 CoreSite 100320 145360 N DO 2000 BY 1 STEP 480 0 ;
ROW row_13 CoreSite 100320 149140 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_14 CoreSite 100320 152920 N DO 2000 BY 1 STEP 480 0 ;
ROW row_15 CoreSite 100320 156700 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_16 CoreSite 100320 160480 N DO 2000 BY 1 STEP 480 0 ;
ROW row_17 CoreSite 100320 164260 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_18 CoreSite 100320 168040 N DO 2000 BY 1 STEP 480 0 ;
ROW row_19 CoreSite 100320 171820 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_20 CoreSite 100320 175600 N DO 2000 BY 1 STEP 480 0 ;
ROW row_21 CoreSite 100320 179380 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_22 CoreSite 100320 183160 N DO 2000 BY 1 STEP 480 0 ;
ROW row_23 CoreSite 100320 186940 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_24 CoreSite 100320 190720 N DO 2000 BY 1 STEP 480 0 ;
ROW row_25 CoreSite 100320 194500 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_26 CoreSite 100320 198280 N DO 2000 BY 1 STEP 480 0 ;
ROW row_27 CoreSite 100320 202060 FS DO 2000 BY 1 STEP 480 0 ;
ROW row_28 CoreSite 100320 205840 N DO 2000 BY 1 STEP 480 0 ;
ROW row_29 CoreSite 100320 209620 FS DO 2000 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
    - u_inv sg13g2_inv_1 + PLACED ( 920160 100000 ) N ;
    - u_buf sg13g2_buf_8 + PLACED ( 925920 100000 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 935040 100000 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 950400 100000 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 952320 100000 ) N ;
    - u_decap sg13g2_decap_4 + PLACED ( 953280 100000 ) N ;
    - u_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 120000 120000 ) N ;
    - u_pad sg13g2_IOPadIn + FIXED ( 1080000 100000 ) N ;
END COMPONENTS

END DESIGN
