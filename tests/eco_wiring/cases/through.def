VERSION 5.8 ;
DESIGN wiring ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( driver Y ) ( middle A ) ( far A ) + USE SIGNAL
      + ROUTED M2 ( 9 50 ) ( 500 * )
      NEW M2 ( 500 80 ) ( 800 * )
      NEW M1 ( 9 50 ) VIA12
      NEW M1 ( 500 50 ) VIA12
      NEW M1 ( 500 80 ) VIA12
      NEW M1 ( 800 80 ) VIA12 ;
END NETS
END DESIGN
