VERSION 5.8 ;
MACRO tac_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
END tac_tile
END LIBRARY
