# Two scan flops, one hold delay cell on the scan input of the second and one on a path to an output port
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_unclassified ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 4 ;
    - launch SDFHx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - capture SDFHx1_ASAP7_75t_L + PLACED ( 30000 10260 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 20000 10260 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 40000 20520 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 20000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - launch_q ( launch QN ) ( hold1 A ) ( hold2 A ) ;
    - scan_link ( hold1 Y ) ( capture SI ) ;
    - data_out ( PIN data_out ) ( hold2 Y ) ;
END NETS
END DESIGN
