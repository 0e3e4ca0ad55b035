# Routed block whose only M7 shape is a via on a reserved track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW row0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW row1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
TRACKS X 0 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 0 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - clock_root BUFx2_ASAP7_75t_L + PLACED ( 5022 0 ) N ;
    - clock_leaf BUFx2_ASAP7_75t_L + PLACED ( 30024 0 ) N ;
    - register SDFHx1_ASAP7_75t_L + PLACED ( 32022 0 ) N ;
    - dense_gate AO222x2_ASAP7_75t_L + PLACED ( 10800 270 ) FS ;
    - neighbour INVx1_ASAP7_75t_L + PLACED ( 11448 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
      + ROUTED M3 ( 5400 200 ) ( 30400 200 ) ;
    - clock_leaf_net ( clock_leaf Y ) ( register CLK ) + USE CLOCK ;
    - gate_output ( dense_gate Y ) ( neighbour A )
      + ROUTED M6 ( 300 1000 ) ( 384 1000 ) VIA67 ;
END NETS
END DESIGN
