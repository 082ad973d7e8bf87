# views check case: a routed block with a pin of each interface and a supply pin of each rail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -9500 ) ( 1000 9500 )
        + FIXED ( 10000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -9500 ) ( 1000 9500 )
        + FIXED ( 30000 10000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 12000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 11000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 9000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 8000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20000 120 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20144 120 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20000 19880 ) N ;
END PINS
END DESIGN
