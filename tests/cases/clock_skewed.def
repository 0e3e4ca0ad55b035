# Clock tree with one register at its root and one behind seven buffers, 60 ps or more apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;
COMPONENTS 9 ;
    - root_register SDFHx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - chain0 BUFx2_ASAP7_75t_L + PLACED ( 20000 30240 ) N ;
    - chain1 BUFx2_ASAP7_75t_L + PLACED ( 60000 30240 ) N ;
    - chain2 BUFx2_ASAP7_75t_L + PLACED ( 100000 30240 ) N ;
    - chain3 BUFx2_ASAP7_75t_L + PLACED ( 140000 30240 ) N ;
    - chain4 BUFx2_ASAP7_75t_L + PLACED ( 180000 30240 ) N ;
    - chain5 BUFx2_ASAP7_75t_L + PLACED ( 220000 30240 ) N ;
    - chain6 BUFx2_ASAP7_75t_L + PLACED ( 260000 30240 ) N ;
    - far_register SDFHx1_ASAP7_75t_L + PLACED ( 290000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 150000 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( root_register CLK ) ( chain0 A ) + USE CLOCK ;
    - clock_stage0 ( chain0 Y ) ( chain1 A ) + USE CLOCK ;
    - clock_stage1 ( chain1 Y ) ( chain2 A ) + USE CLOCK ;
    - clock_stage2 ( chain2 Y ) ( chain3 A ) + USE CLOCK ;
    - clock_stage3 ( chain3 Y ) ( chain4 A ) + USE CLOCK ;
    - clock_stage4 ( chain4 Y ) ( chain5 A ) + USE CLOCK ;
    - clock_stage5 ( chain5 Y ) ( chain6 A ) + USE CLOCK ;
    - clock_far ( chain6 Y ) ( far_register CLK ) + USE CLOCK ;
END NETS
END DESIGN
