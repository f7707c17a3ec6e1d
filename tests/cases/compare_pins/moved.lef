# test input of checks/compare_pins.py, written by hand
VERSION 5.8 ;
MACRO sge
  CLASS BLOCK ;
  SIZE 90 BY 54 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9 0.084 9.024 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END a[1]
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27 0.084 27.024 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45 0 45.024 0.084 ;
    END
  END clk
  PIN VDD
    USE POWER ;
  END VDD
END sge
