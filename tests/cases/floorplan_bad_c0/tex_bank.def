VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 180000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 658 STEP 54 270 ;
TRACKS Y 12 DO 3750 STEP 48 LAYER M4 ;
TRACKS X 12 DO 2083 STEP 48 LAYER M5 ;
COMPONENTS 5 ;
    - u_data.u_sram.u_ram fakeram7_256x256 + FIXED ( 62400 1104 ) FN ;
    - u_data.u_way1.u_ram fakeram7_64x256 + FIXED ( 62400 100032 ) N ;
    - u_data.resp_data_q SDFHx1_ASAP7_75t_R + PLACED ( 50004 20250 ) N ;
    - u_data.fill_data_q SDFHx1_ASAP7_75t_R + PLACED ( 50004 120150 ) N ;
    - u_tag_loop.stall INVx1_ASAP7_75t_R + PLACED ( 30024 60210 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 60012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 60108 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 60204 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 60300 ) N ;
    - resp_valid + NET resp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 20028 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_data.resp_data_q CLK ) ( u_data.fill_data_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_data.resp_data_q SE ) ( u_data.fill_data_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_data.resp_data_q SI ) + USE SIGNAL ;
    - scan_link ( u_data.resp_data_q QN ) ( u_data.fill_data_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_data.fill_data_q QN ) + USE SIGNAL ;
    - u_tag_loop.stall_fill_full ( u_tag_loop.stall Y ) ( u_data.resp_data_q D ) + USE SIGNAL ;
END NETS
END DESIGN
