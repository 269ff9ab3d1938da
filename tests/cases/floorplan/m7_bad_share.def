# ==============================================================================
# m7_bad_share.def
# One M7 track in six reserved
# ==============================================================================
# Fails with: 16.7% of the M7 tracks are reserved
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30720 10000 ) ;
TRACKS X 16 DO 480 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
BLOCKAGES 20 ;
    - LAYER M7 RECT ( 0 0 ) ( 224 10000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1760 10000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3296 10000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4832 10000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6368 10000 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7904 10000 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9440 10000 ) ;
    - LAYER M7 RECT ( 10752 0 ) ( 10976 10000 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 12512 10000 ) ;
    - LAYER M7 RECT ( 13824 0 ) ( 14048 10000 ) ;
    - LAYER M7 RECT ( 15360 0 ) ( 15584 10000 ) ;
    - LAYER M7 RECT ( 16896 0 ) ( 17120 10000 ) ;
    - LAYER M7 RECT ( 18432 0 ) ( 18656 10000 ) ;
    - LAYER M7 RECT ( 19968 0 ) ( 20192 10000 ) ;
    - LAYER M7 RECT ( 21504 0 ) ( 21728 10000 ) ;
    - LAYER M7 RECT ( 23040 0 ) ( 23264 10000 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 24800 10000 ) ;
    - LAYER M7 RECT ( 26112 0 ) ( 26336 10000 ) ;
    - LAYER M7 RECT ( 27648 0 ) ( 27872 10000 ) ;
    - LAYER M7 RECT ( 29184 0 ) ( 29408 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 784 0 ) ( 784 10000 ) ;
END SPECIALNETS
END DESIGN
