# Two clock buffers driving each other in a ring, one of them the flop's clock
# Fails with: clock of u_timing.count[0]$_DFF_PP0_ (CLK): runs in a loop through net clknet_1_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sussex_dmc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - clkbuf_1_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_timing.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_clk A ) + USE CLOCK ;
    - clknet_1_clk ( clkbuf_1_clk X ) ( clkbuf_0_clk A ) ( u_timing.count\[0\]$_DFF_PP0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
