# ==============================================================================
# def_bad_units.def
# Reference at 2000 database units a micron
# ==============================================================================
# Fails with: units UNITS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 599076 378000 ) ;
TRACKS Y 24 DO 3938 STEP 96 LAYER M4 ;
TRACKS X 24 DO 6240 STEP 96 LAYER M5 ;
COMPONENTS 1 ;
    - u_intake.u_query_store.u_mem fakeram7_64x256 + FIXED ( 40068 40500 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1600 -184698 ) ( 1600 184698 )
        + LAYER M9 ( -23200 -184698 ) ( -20000 184698 )
        + FIXED ( 591520 189000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1600 -184698 ) ( 1600 184698 )
        + LAYER M9 ( -23200 -184698 ) ( -20000 184698 )
        + FIXED ( 580720 189000 ) N ;
    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -84 ) ( 24 84 )
        + FIXED ( 120024 377916 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -24 ) ( 84 24 )
        + PLACED ( 84 35160 ) N ;
    - query_data[2] + NET query_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -24 ) ( 84 24 )
        + PLACED ( 84 236376 ) N ;
    - query_data[3] + NET query_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -24 ) ( 84 24 )
        + PLACED ( 84 236568 ) N ;
    - query_valid + NET query_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -24 ) ( 84 24 )
        + PLACED ( 84 234840 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -24 ) ( 84 24 )
        + PLACED ( 84 277080 ) N ;
END PINS
END DESIGN
