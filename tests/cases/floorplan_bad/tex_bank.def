VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 200 STEP 54 270 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;
COMPONENTS 5 ;
    - u_data.u_way0.u_ram fakeram7_64x256 + FIXED ( 1080 1100 ) FS ;
    - u_tag_loop.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_tag_loop.crowd INVx1_ASAP7_75t_R + PLACED ( 34400 10000 ) N ;
    - u_request_queue.head_q SDFHx1_ASAP7_75t_R + PLACED ( 45000 30000 ) N ;
    - u_data.stray BUFx2_ASAP7_75t_R + PLACED ( 61000 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M3 ( -18 -29000 ) ( 18 29000 )
        + FIXED ( 50000 30000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 30012 ) N ;
    - resp_valid + NET resp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 20012 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( 0 -16 ) ( 84 16 )
        + PLACED ( 0 10016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 20028 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 20124 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M3 36 + SHAPE STRIPE ( 50000 1000 ) ( 50000 59000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_tag_loop.valid_q CLK ) ( u_request_queue.head_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_request_queue.head_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - resp_valid ( PIN resp_valid ) ( u_request_queue.head_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
