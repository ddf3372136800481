VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tac_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - \u_core.flop\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 864 810 ) FS ;
END COMPONENTS
END DESIGN
