# ==============================================================================
# mirror_bad_pins.def
# North pins on the R0 grid only, one narrow and one widened west
# ==============================================================================
# Fails with: 2 of 4 north pins hold no 24 nm chip M5 wire in MY, the worst, axi_arid[0], by 12 nm
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30738 10000 ) ;
TRACKS X 12 DO 640 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 18 DO 480 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
PINS 5 ;
    - axi_arid[0] + NET axi_arid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9612 9958 ) N ;
    - axi_arid[1] + NET axi_arid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -42 ) ( 18 42 )
        + FIXED ( 10182 9958 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -42 ) ( 18 42 )
        + FIXED ( 10770 9958 ) N ;
    - axi_rready + NET axi_rready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -42 ) ( 18 42 )
        + FIXED ( 11346 9958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
END PINS
BLOCKAGES 20 ;
    - LAYER M7 RECT ( 2 0 ) ( 482 10000 ) ;
    - LAYER M7 RECT ( 1538 0 ) ( 2018 10000 ) ;
    - LAYER M7 RECT ( 3074 0 ) ( 3554 10000 ) ;
    - LAYER M7 RECT ( 4610 0 ) ( 5090 10000 ) ;
    - LAYER M7 RECT ( 6146 0 ) ( 6626 10000 ) ;
    - LAYER M7 RECT ( 7682 0 ) ( 8162 10000 ) ;
    - LAYER M7 RECT ( 9218 0 ) ( 9698 10000 ) ;
    - LAYER M7 RECT ( 10754 0 ) ( 11234 10000 ) ;
    - LAYER M7 RECT ( 12290 0 ) ( 12770 10000 ) ;
    - LAYER M7 RECT ( 13826 0 ) ( 14306 10000 ) ;
    - LAYER M7 RECT ( 15362 0 ) ( 15842 10000 ) ;
    - LAYER M7 RECT ( 16898 0 ) ( 17378 10000 ) ;
    - LAYER M7 RECT ( 18434 0 ) ( 18914 10000 ) ;
    - LAYER M7 RECT ( 19970 0 ) ( 20450 10000 ) ;
    - LAYER M7 RECT ( 21506 0 ) ( 21986 10000 ) ;
    - LAYER M7 RECT ( 23042 0 ) ( 23522 10000 ) ;
    - LAYER M7 RECT ( 24578 0 ) ( 25058 10000 ) ;
    - LAYER M7 RECT ( 26114 0 ) ( 26594 10000 ) ;
    - LAYER M7 RECT ( 27650 0 ) ( 28130 10000 ) ;
    - LAYER M7 RECT ( 29186 0 ) ( 29666 10000 ) ;
END BLOCKAGES
END DESIGN
