VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_SL

END LIBRARY
