# ==============================================================================
# channels_bad_wide.def
# A bitmap pair 25 um apart
# ==============================================================================
# Fails with: is 25.00 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 100000 ) ;
COMPONENTS 8 ;
    - u_scan.u_bitmap0.u_mem fakeram_256x128 + FIXED ( 5000 2160 ) S ;
    - u_scan.u_bitmap1.u_mem fakeram_256x128 + FIXED ( 39720 2160 ) FS ;
    - u_scan.u_bitmap2.u_mem fakeram_256x128 + FIXED ( 65000 2160 ) S ;
    - u_scan.u_bitmap3.u_mem fakeram_256x128 + FIXED ( 99720 2160 ) FS ;
    - u_scan.u_bitmap4.u_mem fakeram_256x128 + FIXED ( 125000 2160 ) S ;
    - u_scan.u_bitmap5.u_mem fakeram_256x128 + FIXED ( 159720 2160 ) FS ;
    - u_scan.u_bitmap6.u_mem fakeram_256x128 + FIXED ( 185000 2160 ) S ;
    - u_scan.u_bitmap7.u_mem fakeram_256x128 + FIXED ( 226720 2160 ) FS ;
END COMPONENTS
END DESIGN
