# ==============================================================================
# mirror_good.lef
# Abstract of mirror_good.def, wires between the bands
# ==============================================================================
VERSION 5.8 ;
MACRO mirror_good
  CLASS BLOCK ;
  SIZE 30.738 BY 10.000 ;
  OBS
    LAYER M6 ;
     RECT  0 0 30.738 10.000 ;
    LAYER M7 ;
     RECT  0.482 0 1.538 10.000 ;
     RECT  2.018 0 3.074 10.000 ;
     RECT  3.554 0 4.610 10.000 ;
     RECT  5.090 0 6.146 10.000 ;
     RECT  6.626 0 7.682 10.000 ;
     RECT  8.162 0 9.218 10.000 ;
     RECT  9.698 0 10.754 10.000 ;
     RECT  11.234 0 12.290 10.000 ;
     RECT  12.770 0 13.826 10.000 ;
     RECT  14.306 0 15.362 10.000 ;
     RECT  15.842 0 16.898 10.000 ;
     RECT  17.378 0 18.434 10.000 ;
     RECT  18.914 0 19.970 10.000 ;
     RECT  20.450 0 21.506 10.000 ;
     RECT  21.986 0 23.042 10.000 ;
     RECT  23.522 0 24.578 10.000 ;
     RECT  25.058 0 26.114 10.000 ;
     RECT  26.594 0 27.650 10.000 ;
     RECT  28.130 0 29.186 10.000 ;
     RECT  29.666 0 30.722 10.000 ;
  END
END mirror_good
END LIBRARY
