# A flop whose clock net has lost its driver: the net holds the flop's CLK and nothing else
# Fails with: clock of u_timing.count[1]$_DFF_PP0_ (CLK): net clknet_1_clk has no driver
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sussex_dmc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_timing.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_timing.count\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_timing.count\[0\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - clknet_1_clk ( u_timing.count\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
