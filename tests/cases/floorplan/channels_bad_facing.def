# ==============================================================================
# channels_bad_facing.def
# A bitmap pair with its pin edges turned apart
# ==============================================================================
# Fails with: the west one must be R180 and the east one MX
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 100000 ) ;
COMPONENTS 8 ;
    - u_scan.u_bitmap0.u_mem fakeram_256x128 + FIXED ( 5000 2160 ) S ;
    - u_scan.u_bitmap1.u_mem fakeram_256x128 + FIXED ( 39720 2160 ) FS ;
    - u_scan.u_bitmap2.u_mem fakeram_256x128 + FIXED ( 65000 2160 ) FS ;
    - u_scan.u_bitmap3.u_mem fakeram_256x128 + FIXED ( 99720 2160 ) S ;
    - u_scan.u_bitmap4.u_mem fakeram_256x128 + FIXED ( 125000 2160 ) S ;
    - u_scan.u_bitmap5.u_mem fakeram_256x128 + FIXED ( 159720 2160 ) FS ;
    - u_scan.u_bitmap6.u_mem fakeram_256x128 + FIXED ( 185000 2160 ) S ;
    - u_scan.u_bitmap7.u_mem fakeram_256x128 + FIXED ( 219720 2160 ) FS ;
END COMPONENTS
END DESIGN
