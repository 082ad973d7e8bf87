VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
END SDFHx1_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TIELOx1_ASAP7_75t_L

END LIBRARY
