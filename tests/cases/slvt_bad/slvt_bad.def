VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 20 ;
    - u_ram fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 1200 0 ) N ;
    - decap_1 DECAPx2_ASAP7_75t_R + PLACED ( 1200 270 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 100 0 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 100 270 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 300 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 300 270 ) FS ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 400 0 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 400 270 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 500 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 500 270 ) FS ;
    - u_xor_0 XOR2x2_ASAP7_75t_SL + PLACED ( 600 0 ) N ;
    - u_xor_1 XOR2x2_ASAP7_75t_SL + PLACED ( 600 270 ) FS ;
    - u_aoi_0 AOI22x1_ASAP7_75t_R
      + PLACED ( 700 0 ) N ;
    - u_oai_0 OAI22x1_ASAP7_75t_L + PLACED ( 700 270 ) FS ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 800 0 ) N ;
END COMPONENTS
END DESIGN
