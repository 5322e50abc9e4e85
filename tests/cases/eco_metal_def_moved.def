VERSION 5.8 ;
# The held net middle has lost its M2 patch at u_second/A.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 2 ;
    - u_first INVx2_ASAP7_75t_L + PLACED ( 270 270 ) N ;
    - u_second INVx2_ASAP7_75t_L + PLACED ( 810 270 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL
      + ROUTED M2 ( 100 405 ) ( 333 * )
      NEW M1 ( 333 405 ) VIA12 ;
    - middle ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M2 ( 441 459 ) ( 873 * )
      NEW M1 ( 441 459 ) VIA12
      NEW M1 ( 873 459 ) VIA12 ;
    - data_out ( u_second Y ) + USE SIGNAL ;
END NETS
END DESIGN
