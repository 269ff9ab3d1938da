# ==============================================================================
# m7_bad_uneven.def
# A third of the M7 tracks reserved at the west end
# ==============================================================================
# Fails with: the reservation is not even
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30720 10000 ) ;
TRACKS X 16 DO 480 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 10240 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 20016 0 ) ( 20016 10000 ) ;
END SPECIALNETS
END DESIGN
