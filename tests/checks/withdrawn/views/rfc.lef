# Clean committed view for the withdrawn-SRAM check
VERSION 5.8 ;
MACRO rfc
  CLASS BLOCK ;
  SIZE 257.04 BY 128.52 ;
  PIN core_clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 59.076 0.192 59.1 ;
    END
  END core_clk
END rfc
END LIBRARY
