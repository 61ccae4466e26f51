VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oeta_rmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298620 149850 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 163116 42 ) N ;
    - tx_tlast + NET tx_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 150000 74925 ) N ;
END PINS
END DESIGN
