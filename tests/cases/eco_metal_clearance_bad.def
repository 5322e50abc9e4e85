VERSION 5.8 ;
# The new wire of data_out was moved by hand to the M2 track beside clk_root. It keeps the LEF spacing of 18 nm but not the rule spacing of 36 nm.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_metal_clearance_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1458 270 ) N ;
    - u_first INVx2_ASAP7_75t_L + PLACED ( 270 270 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 810 270 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk_root + DIRECTION INPUT + USE CLOCK ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - clk_root ( PIN clk ) ( u_buffer A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 100 405 ) ( 1500 * )
      NEW M1 TAPER ( 1500 405 ) VIA12 ;
    - clk_leaf ( u_buffer Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 549 ) ( 1200 * )
      NEW M2 ( 1000 549 ) VIA23
      NEW M3 ( 1000 549 ) ( * 1500 ) ;
    - data_out ( u_first Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 300 441 ) ( 800 * )
      NEW M1 ( 300 441 ) VIA12
      NEW M2 ( 800 441 ) RECT ( -23 -9 0 9 ) ;
END NETS
END DESIGN
