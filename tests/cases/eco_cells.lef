VERSION 5.8 ;
MACRO AND2x2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO OR2x2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END OR2x2_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
END LIBRARY
