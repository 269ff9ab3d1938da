# ==============================================================================
# def_error_no_pins.def
# Reference without its pins
# ==============================================================================
# Fails with: has no PINS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 299538 189000 ) ;
TRACKS Y 12 DO 3938 STEP 48 LAYER M4 ;
TRACKS X 12 DO 6240 STEP 48 LAYER M5 ;
COMPONENTS 1 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 20034 20250 ) N ;
END COMPONENTS
END DESIGN
