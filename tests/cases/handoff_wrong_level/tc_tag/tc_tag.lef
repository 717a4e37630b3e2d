VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.52 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 10.2 0 10.26 0.2 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 11.16 0 11.22 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 12.12 0 12.18 0.2 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 13.08 0 13.14 0.2 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 14.04 0 14.1 0.2 ;
    END
  END test_mode
END tc_bank

END LIBRARY
