VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_unbuilt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 15012 29970 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 17010 29970 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 20034 9990 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 19980 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
