VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO td_sensor
  CLASS BLOCK ;
  FOREIGN td_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y R90 ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.488 0.096 7.512 ;
    END
  END ref_clk
  PIN meas_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.720 0.096 6.744 ;
    END
  END meas_req
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.336 0.096 6.360 ;
    END
  END code_valid
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.952 0.096 5.976 ;
    END
  END code[9]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.568 0.096 5.592 ;
    END
  END code[8]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.184 0.096 5.208 ;
    END
  END code[7]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.800 0.096 4.824 ;
    END
  END code[6]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.416 0.096 4.440 ;
    END
  END code[5]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.032 0.096 4.056 ;
    END
  END code[4]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.648 0.096 3.672 ;
    END
  END code[3]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.264 0.096 3.288 ;
    END
  END code[2]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.880 0.096 2.904 ;
    END
  END code[1]
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.496 0.096 2.520 ;
    END
  END code[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.096 1.472 13.904 1.760 ;
        RECT 0.096 6.080 13.904 6.368 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.096 3.776 13.904 4.064 ;
        RECT 0.096 8.384 13.904 8.672 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END td_sensor

END LIBRARY
