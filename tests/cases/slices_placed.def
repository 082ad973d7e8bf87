VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 75000 98280 ) ;
COMPONENTS 9 ;
    - PHY_EDGE_ROW_5_Right_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 73980 1890 ) S ;
    - _17471_ INVx1_ASAP7_75t_R + PLACED ( 73818 2160 ) N ;
    - u_filter.product_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIXED ( 57564 1350 ) FS ;
    - u_filter.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R
      + FIXED ( 46008 15390 ) FS ;
    - u_filter.tap_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 72468 1350 ) FS ;
    - u_filter.tap_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + FIXED ( 70956 1350 ) FS ;
    - u_filter.tap_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 72468 1890 ) FS ;
    - u_gradient.grad_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + FIXED ( 70956 2430 ) FS ;
    - u_gradient.grad_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + FIXED ( 72468 2700 ) N ;
END COMPONENTS
END DESIGN
