# views check case: a VSS supply pin off its feed point
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO views_block
  CLASS BLOCK ;
  FOREIGN views_block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.988 0.240 12.012 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.988 0.000 20.012 0.240 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.132 0.000 20.156 0.240 ;
    END
  END in_data[1]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.988 19.760 20.012 20.000 ;
    END
  END out_data[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.988 0.240 11.012 ;
    END
  END rst_n
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.988 0.240 9.012 ;
    END
  END s_axi_awvalid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.988 0.240 8.012 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 9.000 4.000 11.000 6.000 ;
        RECT 9.000 14.000 11.000 16.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 29.000 4.000 31.000 6.000 ;
        RECT 29.000 24.000 31.000 26.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 20.000 ;
  END
END views_block

END LIBRARY
