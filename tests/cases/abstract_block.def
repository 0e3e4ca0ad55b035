# Routed block for the abstract check: three signal pins, the supply on M8 and M9, one M7 wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 3000 ) ;
TRACKS X 16 DO 47 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 47 STEP 64 LAYER M7 ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -400 -1200 ) ( 400 1200 ) + FIXED ( 1000 1500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -400 -1200 ) ( 400 1200 ) + FIXED ( 2200 1500 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 960 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 1536 42 ) N ;
    - valid_in + NET valid_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 1920 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 1000 300 ) ( 1000 2700 )
      NEW M8 800 + SHAPE STRIPE ( 300 1000 ) ( 2700 1000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 2200 300 ) ( 2200 2700 )
      NEW M8 800 + SHAPE STRIPE ( 300 2200 ) ( 2700 2200 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ;
    - data_out ( PIN data_out )
      + ROUTED M7 ( 1104 400 ) ( 1104 2600 ) ;
    - valid_in ( PIN valid_in ) ;
END NETS
END DESIGN
