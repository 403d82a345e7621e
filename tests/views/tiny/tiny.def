VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -700 -4000 ) ( 700 4000 )
        + FIXED ( 3000 4320 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -700 -4000 ) ( 700 4000 )
        + FIXED ( 7000 4320 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -16 ) ( 48 16 )
        + FIXED ( 48 4320 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -16 ) ( 48 16 )
        + PLACED ( 48 2016 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 2784 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -16 ) ( 48 16 )
        + PLACED ( 10752 2016 ) N ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -48 ) ( 16 48 )
        + PLACED ( 5400 8592 ) N ;
END PINS
END DESIGN
