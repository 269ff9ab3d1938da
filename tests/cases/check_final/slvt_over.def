VERSION 5.8 ;
DESIGN bad_slvt ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - cell_3 INVx2_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 500 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 500 270 ) FS ;
END COMPONENTS
END DESIGN
