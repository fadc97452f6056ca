# Written by tests/cases/clock_rules/make_clock_rule_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_rules ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 16200 ) ;

NONDEFAULTRULES 2 ;
- CLK_5W2S
  + LAYER M1 WIDTH 18 SPACING 18
  + LAYER M2 WIDTH 18 SPACING 18
  + LAYER M3 WIDTH 18 SPACING 18
  + LAYER M4 WIDTH 24 SPACING 48
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 160 SPACING 64
  + LAYER M7 WIDTH 160 SPACING 64
  + LAYER M8 WIDTH 40 SPACING 40
  + LAYER M9 WIDTH 40 SPACING 40
 ;
- CLK_2S
  + LAYER M1 WIDTH 18 SPACING 18
  + LAYER M2 WIDTH 18 SPACING 18
  + LAYER M3 WIDTH 18 SPACING 18
  + LAYER M4 WIDTH 24 SPACING 48
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 32 SPACING 64
  + LAYER M7 WIDTH 32 SPACING 64
  + LAYER M8 WIDTH 40 SPACING 40
  + LAYER M9 WIDTH 40 SPACING 40
 ;
END NONDEFAULTRULES

COMPONENTS 8 ;
- clkbuf_clk_root BUFx24_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
- clkbuf_clk_1_0 BUFx12_ASAP7_75t_L + PLACED ( 15000 10800 ) N ;
- clkbuf_clk_5_0 BUFx12_ASAP7_75t_L + PLACED ( 15000 5400 ) N ;
- clkbuf_clk_6_0 BUFx4_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
- reg_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
- reg_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- drv INVx1_ASAP7_75t_L + PLACED ( 20000 12960 ) N ;
- rcv INVx1_ASAP7_75t_L + PLACED ( 26000 12960 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 11400 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( clkbuf_clk_root A ) + USE CLOCK + NONDEFAULTRULE CLK_5W2S
  + ROUTED M4 ( 40000 11400 ) ( 30500 11400 ) ;
- clknet_clk_root ( clkbuf_clk_root Y ) ( clkbuf_clk_1_0 A ) + USE CLOCK + NONDEFAULTRULE CLK_5W2S
  + ROUTED M4 ( 29500 11400 ) ( 15500 11400 ) ;
- clknet_clk_1_0 ( clkbuf_clk_1_0 Y ) ( clkbuf_clk_5_0 A ) + USE CLOCK + NONDEFAULTRULE CLK_5W2S
  + ROUTED M7 ( 15000 11100 ) ( 15000 6000 ) ;
- clknet_clk_5_0 ( clkbuf_clk_5_0 Y ) ( clkbuf_clk_6_0 A ) + USE CLOCK + NONDEFAULTRULE CLK_2S
  + ROUTED M4 ( 14500 5600 ) ( 5500 5600 ) ;
- clknet_clk_6_0 ( clkbuf_clk_6_0 Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK
  + ROUTED M4 ( 5000 3000 ) ( 2000 3000 ) ;
- n_signal ( drv Y ) ( rcv A )
  + ROUTED M4 ( 18000 11472 ) ( 26000 11472 ) ;
END NETS

END DESIGN
