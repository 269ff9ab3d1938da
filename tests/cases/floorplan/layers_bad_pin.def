# ==============================================================================
# layers_bad_pin.def
# A port on M8
# ==============================================================================
# Fails with: port query_valid is on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
END COMPONENTS
PINS 1 ;
    - query_valid + NET query_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5244 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 5130 ) ( 20000 5130 )
      NEW M8 1600 + SHAPE STRIPE ( 0 8000 ) ( 20000 8000 )
      NEW M9 1600 + SHAPE STRIPE ( 8000 0 ) ( 8000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 5400 ) ( 20000 5400 )
      NEW M8 1600 + SHAPE STRIPE ( 0 12000 ) ( 20000 12000 )
      NEW M9 1600 + SHAPE STRIPE ( 12000 0 ) ( 12000 20000 ) ;
END SPECIALNETS
NETS 1 ;
    - query_valid ( PIN query_valid ) ( input_buffer A )
      + ROUTED M4 ( 0 5244 ) ( 4500 * ) M4_M3 NEW M3 ( 4500 5244 ) ( * 5200 ) M3_M2 NEW M2 ( 4500 5200 ) ( 5100 * ) ;
END NETS
END DESIGN
