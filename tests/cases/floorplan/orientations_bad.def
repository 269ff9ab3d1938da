# ==============================================================================
# orientations_bad.def
# A visited bank turned by 90 degrees
# ==============================================================================
# Fails with: u_filter.u_visited0_3.u_mem is in R270
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - u_filter.u_visited0_0.u_mem fakeregfile_128x64 + FIXED ( 10000 10000 ) N ;
    - u_filter.u_visited0_1.u_mem fakeregfile_128x64 + FIXED ( 30000 10000 ) FS ;
    - u_filter.u_visited0_2.u_mem fakeregfile_128x64 + FIXED ( 50000 10000 ) FN ;
    - u_filter.u_visited0_3.u_mem fakeregfile_128x64 + FIXED ( 70000 10000 ) E ;
END COMPONENTS
END DESIGN
