# synthetic register-file abstract for the floorplan check tests
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_64x64
  FOREIGN fakeregfile_64x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 2.000 BY 4.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.100 0.024 0.124 ;
    END
  END clk
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.300 0.024 0.324 ;
    END
  END rdata_out[0]
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.500 0.024 0.524 ;
    END
  END wd_in[0]
END fakeregfile_64x64

END LIBRARY
