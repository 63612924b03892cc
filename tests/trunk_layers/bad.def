VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clock_trunk_2_out ( clock_half1_1 A ) ( clock_half0_1 A ) ( clock_trunk_2 Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk_rule
      + ROUTED M1 TAPER ( 205605 2745 ) VIA12 VIA23
      NEW M3 ( 205605 2745 ) ( * 2748 ) VIA34 ( 205740 * ) VIA45 ( * 2768 ) VIA56
     ( 254172 * ) VIA56 ( * 2700 ) VIA45 ( 271308 * ) VIA45 ( * 2640 ) VIA56
     ( 408780 * ) VIA56 ( * 2748 ) VIA45 ( 408789 * ) ;
    - clock_half0_1_out ( clock_pair1_1 A ) ( clock_pair0_1 A ) ( clock_half0_1 Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk_rule
      + ROUTED M6 ( 203340 2512 ) ( 409212 * )
      NEW M5 ( 202332 2384 ) ( * 2460 ) VIA_UNKNOWN ;
END NETS
END DESIGN
