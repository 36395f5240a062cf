VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nx_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.000 BY 174.000 ;
  SYMMETRY X Y ;
  PIN clu_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 14.868 173.600 14.886 174.000 ;
    END
  END clu_data[0]
  PIN trace_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.000 173.600 3.018 174.000 ;
    END
  END trace_in[0]
  PIN trace_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.000 0.000 3.018 0.400 ;
    END
  END trace_out[0]
END nx_slice

END LIBRARY
