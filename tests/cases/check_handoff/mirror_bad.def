# ==============================================================================
# mirror_bad.def
# Floorplan with M7 tracks 16 nm from the west edge
# ==============================================================================
VERSION 5.8 ;
DESIGN mirror_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30738 10000 ) ;
TRACKS X 16 DO 481 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
BLOCKAGES 20 ;
    - LAYER M7 RECT ( 0 0 ) ( 480 10000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 2016 10000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3552 10000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 5088 10000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6624 10000 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 8160 10000 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9696 10000 ) ;
    - LAYER M7 RECT ( 10752 0 ) ( 11232 10000 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 12768 10000 ) ;
    - LAYER M7 RECT ( 13824 0 ) ( 14304 10000 ) ;
    - LAYER M7 RECT ( 15360 0 ) ( 15840 10000 ) ;
    - LAYER M7 RECT ( 16896 0 ) ( 17376 10000 ) ;
    - LAYER M7 RECT ( 18432 0 ) ( 18912 10000 ) ;
    - LAYER M7 RECT ( 19968 0 ) ( 20448 10000 ) ;
    - LAYER M7 RECT ( 21504 0 ) ( 21984 10000 ) ;
    - LAYER M7 RECT ( 23040 0 ) ( 23520 10000 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 25056 10000 ) ;
    - LAYER M7 RECT ( 26112 0 ) ( 26592 10000 ) ;
    - LAYER M7 RECT ( 27648 0 ) ( 28128 10000 ) ;
    - LAYER M7 RECT ( 29184 0 ) ( 29664 10000 ) ;
END BLOCKAGES
END DESIGN
