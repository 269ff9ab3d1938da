# ==============================================================================
# mirror_good.def
# Floorplan with M7 tracks 18 nm from the west edge
# ==============================================================================
VERSION 5.8 ;
DESIGN mirror_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30738 10000 ) ;
TRACKS X 18 DO 480 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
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
