VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 5000 5270 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 5324 5270 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 5648 5270 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 5810 5270 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 6350 5270 ) N ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 6890 5270 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 7538 5270 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 6350 5000 ) N ;
    - u_request_queue.credit_q SDFHx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( spare_0_flop CLK ) ( u_request_queue.credit_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_0_flop SE ) ( u_request_queue.credit_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_buf A ) ( spare_0_flop D ) ( spare_0_flop SI ) ( u_request_queue.credit_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
