VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_leg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_SL + PLACED ( 2160 270 ) FS ;
    - inverter_0 INVx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
END COMPONENTS
END DESIGN
