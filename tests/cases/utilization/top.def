VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomur_tac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 20000 ) ;
ROW ROW_0 asap7sc7p5t 21000 2000 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 15000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_tile0 tac_tile + FIXED ( 1000 1000 ) N ;
    - u_tile1 tac_tile + FIXED ( 27000 1000 ) FN ;
    - u_tile2 tac_tile + FIXED ( 59000 1000 ) N ;
    - u_buf BUFx4_ASAP7_75t_R + PLACED ( 1000 15000 ) N ;
END COMPONENTS
END DESIGN
