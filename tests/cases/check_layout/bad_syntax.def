VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hekate_iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 3 ;
    - u_port0.request_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_L + PLACED ( 9720 2160 ) N + PRIORITY 3 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -14000 ) ( 800 14000 ) + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -14000 ) ( 800 14000 ) + FIXED ( 20000 15000 ) N ;
END PINS
WIREGROUPS 1 ;
    - group_0 ( _1001_ A ) ;
END WIREGROUPS
NETS 2 ;
    - _000001_ ( _1001_ Y ) ( u_port0.request_valid_q D ) + USE SIGNAL
      + ROUTED M2 ( 9800 2400 ) ( 2300 * )
      NEW M2 ( 2300 2400 ) VIA12_WIDE ;
    - _000002_ ( u_port0.request_valid_q QN ) ( _1001_ A ) + USE SIGNAL
      + ROUTED M3 ( 2400 2400 ) ( * 3000 ) SPLIT ;
    - _000003_ ( _1001_ B ) + USE SIGNAL
      + ROUTED M10 ( 2400 2400 ) ( * 3000 ) ;
END NETS
