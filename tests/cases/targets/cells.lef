VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE unit
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END unit

MACRO INV_R
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
  SITE unit ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
      RECT 0.1 0.1 0.2 0.9 ;
    END
  END A
END INV_R

MACRO INV_SL
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
  SITE unit ;
END INV_SL

MACRO TAP_R
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
  SITE unit ;
END TAP_R

MACRO TAP_SL
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
  SITE unit ;
END TAP_SL

MACRO FILL_R
  CLASS CORE SPACER ;
  SIZE 1.0 BY 1.0 ;
  SITE unit ;
END FILL_R

MACRO DECAP_SL
  CLASS CORE SPACER ;
  SIZE 2.0 BY 1.0 ;
  SITE unit ;
END DECAP_SL

MACRO RAM
  CLASS BLOCK ;
  SIZE 8.0 BY 10.0 ;
  OBS
    LAYER M1 ;
    RECT 0 0 8.0 10.0 ;
  END
END RAM

END LIBRARY
