VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO AOI21x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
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
END AOI21x1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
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
END BUFx2_ASAP7_75t_R

MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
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
END BUFx4_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END DECAPx1_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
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
END DFFHQNx1_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END FILLERxp5_ASAP7_75t_R

MACRO HB2xp67_ASAP7_75t_R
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
END HB2xp67_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.972 BY 0.27 ;
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
END ICGx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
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
END INVx1_ASAP7_75t_R

MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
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
END INVx2_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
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
END NAND2x1_ASAP7_75t_R

MACRO NOR2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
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
END NOR2x1_ASAP7_75t_R

MACRO OAI21x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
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
END OAI21x1_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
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
END SDFHx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TAPCELL_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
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
END TIELOx1_ASAP7_75t_R

MACRO XNOR2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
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
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
END XNOR2x1_ASAP7_75t_R

MACRO XOR2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.648 BY 0.27 ;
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
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
END XOR2x1_ASAP7_75t_R

END LIBRARY
