VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_table_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - FILLER_0 fill + PLACED ( 0 0 ) N ;
    - clkbuf_0 buffer + PLACED ( 2000 0 ) N ;
    - input1 buffer + PLACED ( 4000 0 ) N ;
    - u_unit.first_reg register + PLACED ( 6000 0 ) N ;
    - _1_ inverter + PLACED ( 10000 0 ) N ;
    - u_unit.second_reg register + PLACED ( 12000 0 ) N ;
    - output1 buffer + PLACED ( 16000 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 2000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0 X ) ( u_unit.first_reg CLK )
      ( u_unit.second_reg CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL ;
    - data_in_buffered ( input1 X ) ( u_unit.first_reg D ) + USE SIGNAL ;
    - first_q ( u_unit.first_reg Q ) ( _1_ A ) + USE SIGNAL ;
    - next_d ( _1_ Y ) ( u_unit.second_reg D ) + USE SIGNAL ;
    - data_out ( u_unit.second_reg Q ) ( output1 A ) + USE SIGNAL ;
END NETS
END DESIGN
