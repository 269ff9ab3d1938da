# ==============================================================================
# utilization_bad.def
# One query store macro in a core a third too large
# ==============================================================================
# Fails with: not 46%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 280 STEP 54 270 ;
COMPONENTS 1 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
