VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tex_coalescer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tex_coalescer 0 0 ;
  SIZE 30 BY 25 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 12 0.1 12.1 ;
    END
  END core_clk
  PIN status
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 14 0.1 14.1 ;
    END
  END status
END tex_coalescer

END LIBRARY
