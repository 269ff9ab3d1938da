# ==============================================================================
# def_bad_strap.def
# Reference with the second VDD strap shifted west
# ==============================================================================
# Fails with: shape VDD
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
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -92349 ) ( 800 92349 )
        + LAYER M9 ( -12400 -92349 ) ( -10800 92349 )
        + FIXED ( 295760 94500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -92349 ) ( 800 92349 )
        + LAYER M9 ( -11600 -92349 ) ( -10000 92349 )
        + FIXED ( 290360 94500 ) N ;
    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60012 188958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 17580 ) N ;
    - query_data[2] + NET query_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118188 ) N ;
    - query_data[3] + NET query_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118284 ) N ;
    - query_valid + NET query_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117420 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 138540 ) N ;
END PINS
END DESIGN
