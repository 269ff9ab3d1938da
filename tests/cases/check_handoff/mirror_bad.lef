# ==============================================================================
# mirror_bad.lef
# Abstract of mirror_bad.def, wires between the bands
# ==============================================================================
VERSION 5.8 ;
MACRO mirror_bad
  CLASS BLOCK ;
  SIZE 30.738 BY 10.000 ;
  OBS
    LAYER M6 ;
     RECT  0 0 30.738 10.000 ;
    LAYER M7 ;
     RECT  0.480 0 1.536 10.000 ;
     RECT  2.016 0 3.072 10.000 ;
     RECT  3.552 0 4.608 10.000 ;
     RECT  5.088 0 6.144 10.000 ;
     RECT  6.624 0 7.680 10.000 ;
     RECT  8.160 0 9.216 10.000 ;
     RECT  9.696 0 10.752 10.000 ;
     RECT  11.232 0 12.288 10.000 ;
     RECT  12.768 0 13.824 10.000 ;
     RECT  14.304 0 15.360 10.000 ;
     RECT  15.840 0 16.896 10.000 ;
     RECT  17.376 0 18.432 10.000 ;
     RECT  18.912 0 19.968 10.000 ;
     RECT  20.448 0 21.504 10.000 ;
     RECT  21.984 0 23.040 10.000 ;
     RECT  23.520 0 24.576 10.000 ;
     RECT  25.056 0 26.112 10.000 ;
     RECT  26.592 0 27.648 10.000 ;
     RECT  28.128 0 29.184 10.000 ;
     RECT  29.664 0 30.738 10.000 ;
  END
END mirror_bad
END LIBRARY
