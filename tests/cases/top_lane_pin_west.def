VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 415248 412800 ) ;
PINS 3 ;
    - rx0_tdata[0] + NET rx0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 372240 ) N ;
    - lane0_tdata[0] + NET lane0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 360016 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 207612 100 ) N ;
END PINS
NETS 3 ;
    - rx0_tdata[0] ( PIN rx0_tdata[0] ) + USE SIGNAL ;
    - lane0_tdata[0] ( PIN lane0_tdata[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
END NETS
END DESIGN
