VERSION 5.8 ;
MACRO mhd
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2072.64 BY 1602.72 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 800.1 0.5 800.4 ;
    END
  END core_clk
  PIN t_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 2072.14 700.1 2072.64 700.4 ;
    END
  END t_valid
END mhd
END LIBRARY
