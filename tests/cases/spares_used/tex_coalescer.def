VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_coalescer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 43 ;
    - u_replay.free_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_replay.replay_full_q SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10270 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 12160 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 10162 12160 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 11512 12160 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 14000 12160 ) N ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 14324 12160 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 14648 12160 ) N ;
    - spare_1_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 15188 12160 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 15836 12160 ) N ;
    - spare_2_inv0 INVx1_ASAP7_75t_R + PLACED ( 18000 12160 ) N ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + PLACED ( 18162 12160 ) N ;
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
    - u_area_24 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 16480 ) N ;
    - u_area_25 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 16750 ) N ;
    - u_area_26 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 17020 ) N ;
    - u_area_27 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 17290 ) N ;
    - u_area_28 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 17560 ) N ;
    - u_area_29 ICGx8DC_ASAP7_75t_R + PLACED ( 20000 17830 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - status_clear + NET status_clear + DIRECTION INPUT + USE SIGNAL ;
    - replay_full_flag + NET replay_full_flag + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( u_replay.free_q CLK ) ( u_replay.replay_full_q CLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_replay.free_q SE ) ( u_replay.replay_full_q SE ) ( spare_0_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_spare_0_flop_qn ( spare_0_flop QN ) ( hold1 A ) + USE SIGNAL ;
    - scan_hold1 ( hold1 Y ) ( u_replay.free_q SI ) + USE SIGNAL ;
    - free_q_n ( u_replay.free_q QN ) ( u_replay.replay_full_q SI ) ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) + USE SIGNAL ;
    - replay_full_kept_n ( spare_1_aoi22 Y ) ( spare_1_nor2 A ) + USE SIGNAL ;
    - replay_full_next ( spare_1_nor2 Y ) ( u_replay.replay_full_q D ) + USE SIGNAL ;
    - replay_full_flag ( PIN replay_full_flag ) ( spare_1_xor2 Y ) + USE SIGNAL ;
    - status_clear ( PIN status_clear ) ( spare_2_inv0 A ) + USE SIGNAL ;
    - status_clear_n ( spare_2_inv0 Y ) ( u_replay.free_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_replay.replay_full_q QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv0 A ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ( spare_1_nor2 B ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
