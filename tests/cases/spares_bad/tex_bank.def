VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 32 ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 5000 50000 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 5162 50000 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 6512 50000 ) N ;
    - u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_fill_table.state_q[0][0] DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 12150 ) N ;
    - u_full INVx1_ASAP7_75t_R + PLACED ( 38000 12150 ) N ;
    - u_pop AND2x2_ASAP7_75t_R + PLACED ( 40000 12150 ) N ;
    - u_request_queue.credit_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - u_area_0 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_area_1 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 10270 ) N ;
    - u_area_2 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 10540 ) N ;
    - u_area_3 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 10810 ) N ;
    - u_area_4 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 11080 ) N ;
    - u_area_5 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 11350 ) N ;
    - u_area_6 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 11620 ) N ;
    - u_area_7 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 11890 ) N ;
    - u_area_8 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 12160 ) N ;
    - u_area_9 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 12430 ) N ;
    - u_area_10 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 12700 ) N ;
    - u_area_11 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 12970 ) N ;
    - u_area_12 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 13240 ) N ;
    - u_area_13 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 13510 ) N ;
    - u_area_14 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 13780 ) N ;
    - u_area_15 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 14050 ) N ;
    - u_area_16 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 14320 ) N ;
    - u_area_17 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 14590 ) N ;
    - u_area_18 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 14860 ) N ;
    - u_area_19 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 15130 ) N ;
    - u_area_20 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 15400 ) N ;
    - u_area_21 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 15670 ) N ;
    - u_area_22 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 15940 ) N ;
    - u_area_23 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 16210 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL ;
    - head_valid + NET head_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( u_clock_gate CLK ) ( u_request_queue.credit_q CLK ) ( u_fill_table.state_q[0][0] CLK ) + USE CLOCK ;
    - gated_clk ( u_clock_gate GCLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_clock_gate SE ) ( spare_0_flop SE ) ( u_request_queue.credit_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_request_queue.credit_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_request_queue.credit_q QN ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) ( u_fill_table.state_q[0][0] D ) + USE SIGNAL ;
    - entry_free ( u_fill_table.state_q[0][0] QN ) ( u_full A ) + USE SIGNAL ;
    - u_tag_loop.stall_fill_full ( u_full Y ) ( u_pop A ) + USE SIGNAL ;
    - head_valid ( PIN head_valid ) ( u_pop B ) + USE SIGNAL ;
    - pop ( u_pop Y ) ( u_request_queue.credit_q D ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv0 A ) ( spare_0_flop D ) ( spare_0_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
