VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.304 0.096 4.336 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.096 2.032 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.704 2 10.8 2.032 ;
    END
  END dout
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.768 0.069 2.8 ;
    END
  END en
  PIN flag
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.384 8.544 5.416 8.64 ;
    END
  END flag
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.3 0.32 3.7 8.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.3 0.32 7.7 8.32 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M4 ;
     RECT  0 0 10.8 8.64 ;
    LAYER M5 ;
     RECT  0 0 10.8 8.64 ;
  END
END tiny
END LIBRARY
