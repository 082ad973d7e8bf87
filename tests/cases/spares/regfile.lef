VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO regfile_8x8
  FOREIGN regfile_8x8 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 4.000 BY 6.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END regfile_8x8

END LIBRARY
