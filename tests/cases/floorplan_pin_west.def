VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iocu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110754 111510 ) ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 84 12 )
        + PLACED ( 84 55788 ) N ;
    - ig_valid + NET ig_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 84 12 )
        + PLACED ( 110670 97404 ) N ;
    - ob_valid + NET ob_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 84 12 )
        + PLACED ( 110670 97404 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - ig_valid ( PIN ig_valid ) + USE SIGNAL ;
    - ob_valid ( PIN ob_valid ) + USE SIGNAL ;
END NETS
END DESIGN
