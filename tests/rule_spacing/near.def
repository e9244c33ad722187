VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_spacing_near ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clock + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 1000 ) ( 6000 * ) VIA45 ( * 3000 )
      NEW M4 TAPER ( 6000 1000 ) ( 7000 * ) ;
    - data_near + USE SIGNAL
      + ROUTED M4 ( 2000 1040 ) ( 4000 * ) ;
    - data_far + USE SIGNAL
      + ROUTED M4 ( 2000 1080 ) ( 4000 * ) ;
    - data_taper + USE SIGNAL
      + ROUTED M4 ( 6200 1040 ) ( 6800 * ) ;
END NETS
END DESIGN
