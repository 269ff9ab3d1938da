VERSION 5.8 ;
DESIGN reserved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 0 0 ) ( 480 10000 ) ;
    - LAYER M7 RECT ( 5000 0 ) ( 5480 10000 ) ;
END BLOCKAGES
END DESIGN
