VERSION 5.8 ;
MACRO blocked
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  OBS
    LAYER M6 ;
     RECT  0 0 10 10 ;
    LAYER M7 ;
     RECT  1 0 2 10 ;
     RECT  4.9 2 5.2 3 ;
  END
END blocked
END LIBRARY
