VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
COMPONENTS 35 ;
    - u_coalescer tex_coalescer + FIXED ( 20000 15000 ) N ;
    - u_registers.u_config_gate ICGx1_ASAP7_75t_R + PLACED ( 8000 50220 ) N ;
    - u_registers.config_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 50220 ) N ;
    - u_ring_node.clock_buffer BUFx4f_ASAP7_75t_R + PLACED ( 62000 4860 ) N ;
    - u_ring_node.hold_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 4860 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 12000 45090 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 12324 45090 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 12648 45090 ) N ;
    - spare_0_inv1 INVx1_ASAP7_75t_R + PLACED ( 12810 45090 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 12972 45090 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 13512 45090 ) N ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 14052 45090 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 14700 45090 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 14970 45090 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 16320 45090 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 52000 9990 ) N ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 52324 9990 ) N ;
    - spare_1_inv0 INVx1_ASAP7_75t_R + PLACED ( 52648 9990 ) N ;
    - spare_1_inv1 INVx1_ASAP7_75t_R + PLACED ( 52810 9990 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 52972 9990 ) N ;
    - spare_1_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 53512 9990 ) N ;
    - spare_1_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 54052 9990 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_R + PLACED ( 54700 9990 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 54970 9990 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 56320 9990 ) N ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 70000 9990 ) N ;
    - spare_2_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 70324 9990 ) N ;
    - spare_2_inv0 INVx1_ASAP7_75t_R + PLACED ( 70648 9990 ) N ;
    - spare_2_inv1 INVx1_ASAP7_75t_R + PLACED ( 70810 9990 ) N ;
    - spare_2_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 70972 9990 ) N ;
    - spare_2_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 71512 9990 ) N ;
    - spare_2_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 72052 9990 ) N ;
    - spare_2_buf BUFx2_ASAP7_75t_R + PLACED ( 72700 9990 ) N ;
    - spare_2_flop SDFHx1_ASAP7_75t_R + PLACED ( 72970 9990 ) N ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + PLACED ( 74320 9990 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - config_enable + NET config_enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( u_coalescer core_clk ) ( u_registers.u_config_gate CLK ) ( spare_0_flop CLK ) ( spare_1_flop CLK ) + USE CLOCK ;
    - config_clk ( u_registers.u_config_gate GCLK ) ( u_registers.config_q CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring_node.clock_buffer A ) + USE CLOCK ;
    - ring_clk_leaf ( u_ring_node.clock_buffer Y ) ( u_ring_node.hold_q CLK ) ( spare_2_flop CLK ) + USE CLOCK ;
    - config_enable ( PIN config_enable ) ( u_registers.u_config_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_registers.u_config_gate SE ) ( u_registers.config_q SE ) ( u_ring_node.hold_q SE ) ( spare_0_flop SE ) ( spare_1_flop SE ) ( spare_2_flop SE ) + USE SIGNAL ;
    - u_coalescer.status ( u_coalescer status ) ( u_registers.config_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_registers.config_q SI ) + USE SIGNAL ;
    - config_q_n ( u_registers.config_q QN ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ring_node.hold_q SI ) + USE SIGNAL ;
    - hold_q_n ( u_ring_node.hold_q QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - spare_1_flop_n ( spare_1_flop QN ) ( spare_2_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( spare_2_flop QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_buf A ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ( spare_1_nor2 A ) ( spare_1_nor2 B ) ( spare_1_inv0 A ) ( spare_1_inv1 A ) ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_oai22 A1 ) ( spare_1_oai22 A2 ) ( spare_1_oai22 B1 ) ( spare_1_oai22 B2 ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_buf A ) ( spare_1_flop D ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) ( spare_2_nor2 A ) ( spare_2_nor2 B ) ( spare_2_inv0 A ) ( spare_2_inv1 A ) ( spare_2_aoi22 A1 ) ( spare_2_aoi22 A2 ) ( spare_2_aoi22 B1 ) ( spare_2_aoi22 B2 ) ( spare_2_oai22 A1 ) ( spare_2_oai22 A2 ) ( spare_2_oai22 B1 ) ( spare_2_oai22 B2 ) ( spare_2_xor2 A ) ( spare_2_xor2 B ) ( spare_2_buf A ) ( spare_2_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
