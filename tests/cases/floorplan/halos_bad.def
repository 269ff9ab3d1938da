# ==============================================================================
# halos_bad.def
# A buffer half a micron from a macro
# ==============================================================================
# Fails with: lies within 1.08 um of u_intake.u_query_store.u_mem
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 355 STEP 54 270 ;
COMPONENTS 2 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 20034 20250 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_R + PLACED ( 53784 20250 ) N ;
END COMPONENTS
END DESIGN
