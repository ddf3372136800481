VERSION 5.8 ;
DESIGN cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 80 BY 1 STEP 216 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 80 BY 1 STEP 216 0 ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 5012 9904 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 6068 9904 ) N ;
END PINS
END DESIGN
