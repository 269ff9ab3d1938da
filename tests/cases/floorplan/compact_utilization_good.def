# ==============================================================================
# compact_utilization_good.def
# One query store macro at 52% of the core
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59022 59130 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1013 BY 203 STEP 54 270 ;
COMPONENTS 1 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
