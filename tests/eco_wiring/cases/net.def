VERSION 5.8 ;
DESIGN wiring ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( driver Y ) ( left A ) ( right A ) + USE SIGNAL
      + ROUTED M2 ( 9 50 ) ( 500 * )
      NEW M3 ( 250 50 ) ( * 400 )
      NEW M2 ( 250 400 ) ( 600 * )
      NEW M1 ( 9 50 ) VIA12
      NEW M1 ( 500 50 ) VIA12
      NEW M2 ( 250 50 ) VIA23
      NEW M2 ( 250 400 ) VIA23
      NEW M1 ( 600 400 ) VIA12 ;
END NETS
END DESIGN
