VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hekate_iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 64000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 61560 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_channel0.u_check_cache.u_data.u_macro fakeram_256x128 + FIXED ( 2160 10260 ) N ;
    - u_link0.command_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 40000 20250 ) N ;
    - u_reset_tree.edge_rst_n\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 42000 20250 ) N ;
    - repair_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 19500 30240 ) N ;
END COMPONENTS
PINS 7 ;
    - noc0_req_valid + NET noc0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -34 ) ( 12 34 ) + PLACED ( 60000 63966 ) N ;
    - noc1_req_valid + NET noc1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -34 ) ( 12 34 ) + PLACED ( 20000 63966 ) N ;
    - pc0_cmd_valid + NET pc0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -34 -12 ) ( 34 12 ) + PLACED ( 99966 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -34 -12 ) ( 34 12 ) + PLACED ( 34 60000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -34 -12 ) ( 34 12 ) + PLACED ( 34 31000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -34 -12 ) ( 34 12 ) + PLACED ( 34 32000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -34 -12 ) ( 34 12 ) + PLACED ( 34 33000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_link0.command_valid_q CLK ) ( u_reset_tree.edge_rst_n\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset_tree.edge_rst_n\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_link0.command_valid_q SI ) + USE SIGNAL ;
    - chain_0_1 ( u_link0.command_valid_q QN ) ( u_reset_tree.edge_rst_n\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_end ( u_reset_tree.edge_rst_n\[0\]$_DFF_P_ QN ) ( repair_buffer_1 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( repair_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
