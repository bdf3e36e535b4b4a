# A flop clocked from a NAND of the clock tree and a port, where the trace must stop
# Fails with: clock of u_timing.count[1]$_DFF_PP0_ (CLK): ends at _000001_ (sg13g2_nand2_1 pin Y)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sussex_dmc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - u_timing.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_timing.count\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_timing.count\[0\]$_DFF_PP0_ CLK )
      ( _000001_ A ) + USE CLOCK ;
    - enable ( PIN enable ) ( _000001_ B ) + USE SIGNAL ;
    - _000002_ ( _000001_ Y ) ( u_timing.count\[1\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
