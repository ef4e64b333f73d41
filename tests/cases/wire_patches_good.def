VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2000 270 )
      NEW M2 ( 100 100 ) RECT ( 0 0 5 5 ) ;
END SPECIALNETS
NETS 4 ;
    - n_a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 279 751 ) ( 450 * )
      NEW M1 ( 279 751 ) VIA12
      NEW M2 ( 279 751 ) RECT ( -23 -9 0 9 ) ;
    - n_b ( u3 B1 ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 333 787 ) RECT ( 0 -9 23 9 )
      NEW M3 ( 333 787 ) ( * 900 )
      NEW M3 ( 333 900 ) RECT ( -9 0 9 30 )  ;
    - n_c ( u5 A ) ( u6 Y ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 90 * ) ;
    - clk ( u7 CLK ) ( u8 Y ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 300 * )
      NEW M2 TAPER ( 300 100 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
