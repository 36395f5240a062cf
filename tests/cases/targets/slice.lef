VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nx_slice
  CLASS BLOCK ;
  SIZE 20.0 BY 40.0 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
      RECT 19.9 20.0 20.0 20.1 ;
    END
  END clk
END nx_slice

END LIBRARY
