# test input of checks/compare_pins.py, written by hand
VERSION 5.8 ;
MACRO sge
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.084 10.024 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.084 20.024 ;
    END
  END a[1]
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.916 30 100 30.024 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50 0 50.024 0.084 ;
    END
  END clk
  PIN VDD
    USE POWER ;
  END VDD
END sge
