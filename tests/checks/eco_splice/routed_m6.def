VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
COMPONENTS 4 ;
    - u_drive INVx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_load NAND2x1_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + FIXED ( 0 1296 ) E ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 7460 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 7460 1080 ) ;
    - in ( PIN in ) ( u_drive A ) + USE SIGNAL
      + ROUTED M4 24 ( 0 1320 ) ( 1137 1320 )
      NEW M3 18 ( 1125 1206 ) ( 1125 1329 )
      NEW M2 18 ( 1116 1215 ) ( 1170 1215 )
      NEW M3 0 ( 1125 1320 ) VIA34
      NEW M2 0 ( 1125 1215 ) VIA23
      NEW M1 0 ( 1161 1215 ) VIA12 ;
END SPECIALNETS
NETS 3 ;
    - n_drive ( u_drive Y ) ( u_load A ) ( spare_0_inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 1269 1215 ) RECT ( 5 -9 23 9 ) 
      NEW M4 ( 1269 1296 ) ( 3321 * )
      NEW M3 ( 1269 1215 ) ( * 1296 )
      NEW M3 ( 2241 1215 ) ( * 1296 )
      NEW M5 ( 3321 1296 ) ( * 1728 )
      NEW M5 ( 3321 1728 ) ( * 1296 )
      NEW M4 ( 3321 1296 ) VIA45
      NEW M5 ( 3321 1728 ) VIA56
      NEW M6 ( 3321 1728 ) ( 3600 * )
      NEW M3 ( 1269 1296 ) VIA34
      NEW M3 ( 2241 1296 ) VIA34
      NEW M2 ( 1269 1215 ) VIA23
      NEW M2 ( 2241 1215 ) VIA23
      NEW M1 ( 1269 1215 ) VIA12
      NEW M1 ( 2241 1215 ) VIA12
      NEW M2 ( 3321 1215 ) ( * 1296 ) VIA23 ( * 1296 ) VIA34 ;
    - spare_0_zero ( spare_0_tielo L ) ( u_load B ) + USE SIGNAL
      + ROUTED M2 ( 2349 1125 ) ( 4401 * )
      NEW M1 ( 2349 1125 ) VIA12
      NEW M1 ( 4401 1125 ) VIA12 ;
    - spare_0_inv0_Y ( spare_0_inv0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
