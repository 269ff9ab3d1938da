# ==============================================================================
# compact_utilization_bad.def
# One query store macro at the base's 46% of the core
# ==============================================================================
# Fails with: not 52%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62478 62370 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1077 BY 215 STEP 54 270 ;
COMPONENTS 1 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
