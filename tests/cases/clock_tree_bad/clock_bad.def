VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 10 ;
    - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 2052 19980 ) N ;
    - near_buffer BUFx2_ASAP7_75t_R + PLACED ( 10044 29970 ) N ;
    - far_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 10044 9990 ) N ;
    - far_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 12042 9990 ) N ;
    - far_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 14040 9990 ) N ;
    - far_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 16038 9990 ) N ;
    - near_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 15012 29970 ) N ;
    - near_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 17010 29970 ) N ;
    - far_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 9990 ) N ;
    - far_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 22032 9990 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 19980 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK ;
    - clock_root ( root_buffer Y ) ( near_buffer A ) ( far_buffer_1 A ) + USE CLOCK ;
    - clock_near ( near_buffer Y ) ( near_flop_0 CLK ) ( near_flop_1 CLK ) + USE CLOCK ;
    - clock_far_1 ( far_buffer_1 Y ) ( far_buffer_2 A ) + USE CLOCK ;
    - clock_far_2 ( far_buffer_2 Y ) ( far_buffer_3 A ) + USE CLOCK ;
    - clock_far_3 ( far_buffer_3 Y ) ( far_buffer_4 A ) + USE CLOCK ;
    - clock_far_4 ( far_buffer_4 Y ) ( far_flop_0 CLK ) ( far_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
