VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tex_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 17 ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 20000 18090 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20324 18090 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + PLACED ( 20648 18090 ) N ;
    - spare_0_inv1 INVx1_ASAP7_75t_R + PLACED ( 20810 18090 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 20972 18090 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 21512 18090 ) N ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 22052 18090 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 22700 18090 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 22970 18090 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 24320 18090 ) N ;
    - u_fill_table.state_q[0][0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 24300 ) N ;
    - u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 34000 24300 ) N ;
    - u_request_queue.credit_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 36000 14310 ) N ;
    - _16153_ INVx1_ASAP7_75t_R + PLACED ( 31000 21600 ) N ;
    - remap5560 OAI21x1_ASAP7_75t_R + PLACED ( 33000 19170 ) N ;
    - remap5561 AND2x2_ASAP7_75t_R + PLACED ( 35000 16200 ) N ;
    - u_data.g_way[0].u_sram fakeram7_256x256 + FIXED ( 50000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL ;
    - head_hit + NET head_hit + DIRECTION INPUT + USE SIGNAL ;
    - head_valid + NET head_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( u_fill_table.state_q[0][0]$_SDFFE_PP0P_ CLK ) ( u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ CLK ) ( u_request_queue.credit_q$_SDFF_PP0_ CLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_fill_table.state_q[0][0]$_SDFFE_PP0P_ SE ) ( u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ SE ) ( u_request_queue.credit_q$_SDFF_PP0_ SE ) ( spare_0_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fill_table.state_q[0][0]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) ( u_fill_table.state_q[0][0]$_SDFFE_PP0P_ D ) ( u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - _08527_ ( u_fill_table.state_q[0][0]$_SDFFE_PP0P_ QN ) ( _16153_ A ) ( u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - net5434 ( _16153_ Y ) ( remap5560 B ) + USE SIGNAL ;
    - _08385_ ( u_tag_loop.g_set[0].g_way[0].valid_q[0]$_SDFF_PP0_ QN ) ( remap5560 A1 ) ( u_request_queue.credit_q$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - head_hit ( PIN head_hit ) ( remap5560 A2 ) + USE SIGNAL ;
    - net5437 ( remap5560 Y ) ( remap5561 A ) + USE SIGNAL ;
    - head_valid ( PIN head_valid ) ( remap5561 B ) + USE SIGNAL ;
    - _08763_ ( remap5561 Y ) ( u_request_queue.credit_q$_SDFF_PP0_ D ) + USE SIGNAL ;
    - _04159_ ( u_request_queue.credit_q$_SDFF_PP0_ QN ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_buf A ) ( spare_0_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
