VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hekate_iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
VIAS 2 ;
    - via7_8_32_32 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 11  + ROWCOL 1 1  ;
    - via8_9_1600_1600 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 14 ;
    - u_channel0.u_tag_lookup.u_tags.u_macro fakeram7_64x28 + FIXED ( 20000 10000 ) N ;
    - u_port0.request_valid_q SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_port0.request_ready_q SDFHx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - clock_buffer_1 BUFx8_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - repair_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - _1002_ INVx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 11880 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 12960 2160 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 13014 2160 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13068 2160 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13122 2160 ) N ;
    - FILLER_0_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 13176 2160 ) N ;
    - DECAP_0_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 13230 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -14000 ) ( 800 14000 )
        + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -14000 -800 ) ( 14000 800 )
        + FIXED ( 20000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -34 -12 ) ( 34 12 ) + PLACED ( 34 15000 ) N ;
    - noc0_req_valid + NET noc0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -34 ) ( 12 34 ) + PLACED ( 10000 29966 ) N
      + PORT + LAYER M7 ( -16 -34 ) ( 16 34 ) + PLACED ( 10064 29966 ) N ;
    - noc0_req_ready + NET noc0_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -34 ) ( 12 34 ) ;
    - pc0_cmd_valid + NET pc0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -34 ) ( 12 34 ) + PLACED ( 20000 34 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 29000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 10000 ) ( 38000 10000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9_1600_1600 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 5000 ) ( 38000 5000 ) ;
    - clock_trunk_0 ( clock_buffer_1 Y ) ( u_port0.request_valid_q CLK ) + USE CLOCK
      + ROUTED M9 80 ( 6600 2300 ) ( 6600 20000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer_1 A ) + USE CLOCK
      + ROUTED M4 ( 34 15000 ) ( 6600 * )
      NEW M4 ( 6600 15000 ) VIA45
      NEW M5 ( 6600 15000 ) ( * 2400 )
      NEW M2 ( 6600 2400 ) VIA12 ;
    - noc0_req_valid ( PIN noc0_req_valid ) ( u_port0.request_valid_q D ) + USE SIGNAL
      + ROUTED M7 ( 10000 29966 ) ( * 20000 )
      NEW M7 ( 10000 20000 ) via7_8_32_32
      NEW M8 ( 10000 20000 ) ( 2300 * )
      NEW M7 ( 2300 20000 ) via7_8_32_32
      NEW M7 ( 2300 20000 ) ( * 2400 ) ;
    - noc0_req_ready ( PIN noc0_req_ready ) ( u_port0.request_ready_q QN ) + USE SIGNAL ;
    - pc0_cmd_valid ( PIN pc0_cmd_valid ) ( repair_buffer_1 Y ) + USE SIGNAL
      + ROUTED M5 ( 20000 34 ) ( * 2400 )
      NEW M5 ( 20000 2400 ) VIA45
      NEW M4 ( 20000 2400 ) ( 8700 * ) ;
END NETS
END DESIGN
