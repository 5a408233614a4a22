VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 5000 5000 ) N
      + PORT
        + LAYER M8 ( -10000 -400 ) ( 10000 400 )
        + FIXED ( 10000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 15000 5000 ) N
      + PORT
        + LAYER M8 ( -10000 -400 ) ( 10000 400 )
        + FIXED ( 10000 8000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 8000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 300 )
        + PLACED ( 12000 10000 ) S ;
END PINS
END DESIGN
