VERSION 5.8 ;
MACRO tac_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN o[0]
    DIRECTION OUTPUT ;
  END o[0]
  PIN o[1]
    DIRECTION OUTPUT ;
  END o[1]
  PIN s
    DIRECTION OUTPUT ;
  END s
  PIN i
    DIRECTION INPUT ;
  END i
  PIN VDD_TST
    DIRECTION INOUT ;
    USE POWER ;
  END VDD_TST
END tac_tile
END LIBRARY
