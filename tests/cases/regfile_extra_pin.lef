# the small register file with a pin, test_en, that its Liberty lacks
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 2.000 BY 2.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.100 0.024 0.124 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.300 0.024 0.324 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.500 0.024 0.524 ;
    END
  END d[1]
  PIN test_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.700 0.024 0.724 ;
    END
  END test_en
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.900 0.024 0.924 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.100 0.024 1.124 ;
    END
  END q[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.300 0.024 1.324 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.500 0.024 1.524 ;
    END
  END VSS
END fakeregfile_64x64

END LIBRARY
