# synthetic technology LEF for the floorplan check tests, fixed vias only
VERSION 5.8 ;

VIA VIA12 Default
  LAYER M1 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA12

VIA VIA23 Default
  LAYER M2 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V2 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA23

VIA VIA34 Default
  LAYER M3 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V3 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA34

VIA VIA45 Default
  LAYER M4 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M5 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V4 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA45

VIA VIA56 Default
  LAYER M5 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M6 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V5 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA56

VIA VIA67 Default
  LAYER M6 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M7 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V6 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA67

VIA VIA78 Default
  LAYER M7 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M8 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V7 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA78

VIA VIA89 Default
  LAYER M8 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M9 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V8 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA89

VIA VIA9Pad Default
  LAYER M9 ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER Pad ;
 RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V9 ;
 RECT -0.01 -0.01 0.01 0.01 ;
END VIA9Pad

END LIBRARY
