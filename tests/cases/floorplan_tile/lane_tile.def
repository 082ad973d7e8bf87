# synthetic lane_tile for the floorplan check tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
VIAS 3 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 26 ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - PHY_EDGE_ROW_0_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 540 ) FN ;
    - PHY_EDGE_ROW_1_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - PHY_EDGE_ROW_1_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 810 ) S ;
    - PHY_EDGE_ROW_2_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1080 ) N ;
    - PHY_EDGE_ROW_2_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 1080 ) FN ;
    - PHY_EDGE_ROW_3_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1350 ) FS ;
    - PHY_EDGE_ROW_3_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 1350 ) S ;
    - PHY_EDGE_ROW_4_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1620 ) N ;
    - PHY_EDGE_ROW_4_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 1620 ) FN ;
    - PHY_EDGE_ROW_5_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 1890 ) FS ;
    - PHY_EDGE_ROW_5_Right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 1890 ) S ;
    - u_filter.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - u_filter.sum_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2600 540 ) N ;
    - u_filter.sum_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 810 ) FS ;
    - u_filter.sum_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2600 810 ) FS ;
    - u_filter.sum_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_filter.sum_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2600 1080 ) N ;
    - u_filter.sum_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - u_filter.sum_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2600 1350 ) FS ;
    - _110_ NAND2x1_ASAP7_75t_R + PLACED ( 1000 1620 ) N ;
    - _111_ NAND2x1_ASAP7_75t_R + PLACED ( 1600 1620 ) N ;
    - _112_ NAND2x1_ASAP7_75t_R + PLACED ( 2200 1620 ) N ;
    - _113_ NAND2x1_ASAP7_75t_R + PLACED ( 2800 1620 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1000 1890 ) FS ;
    - scan_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 1890 ) FS ;
END COMPONENTS
PINS 17 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -810 ) ( 60 810 )
        + FIXED ( 1032 1350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -810 ) ( 60 810 )
        + FIXED ( 2532 1350 ) N ;
    - tap_in[0] + NET tap_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 150 ) N ;
    - grad_out[0] + NET grad_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 350 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 550 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 750 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 950 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 1150 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 1350 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 1550 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 1750 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 1950 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 2150 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 2350 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 5280 2550 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2004 2580 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3012 2580 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1032 540 ) ( 1032 2160 )
      NEW M5 120 + SHAPE STRIPE ( 3432 540 ) ( 3432 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 4860 810 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 4860 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 4860 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 4860 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 4860 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 4860 1890 )
      NEW M1 0 + SHAPE STRIPE ( 1032 1350 ) VIA12
      NEW M2 0 + SHAPE STRIPE ( 1032 1350 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 987 1350 ) ( 1077 1350 )
      NEW M3 0 + SHAPE STRIPE ( 1032 1350 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 1032 1350 ) VIA45_1_2_58_58 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 2532 540 ) ( 2532 2160 )
      NEW M5 120 + SHAPE STRIPE ( 4432 540 ) ( 4432 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 4860 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 4860 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 4860 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 4860 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 4860 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 4860 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 4860 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 4860 2160 )
      NEW M1 0 + SHAPE STRIPE ( 2532 1080 ) VIA12
      NEW M2 0 + SHAPE STRIPE ( 2532 1080 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 2487 1080 ) ( 2577 1080 )
      NEW M3 0 + SHAPE STRIPE ( 2532 1080 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 2532 1080 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 20 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_filter.sum_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _q0_ ( u_filter.sum_q\[0\]$_DFF_P_ QN ) ( _101_ A ) ( u_filter.sum_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_filter.sum_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_filter.sum_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _q2_ ( u_filter.sum_q\[2\]$_DFF_P_ QN ) ( u_filter.sum_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_filter.sum_q\[3\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_filter.sum_q\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _q4_ ( u_filter.sum_q\[4\]$_DFF_P_ QN ) ( scan_buf A ) + USE SIGNAL ;
    - _scan_buf_ ( scan_buf Y ) ( u_filter.sum_q\[5\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_filter.sum_q\[5\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_filter.sum_q\[6\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _q6_ ( u_filter.sum_q\[6\]$_DFF_P_ QN ) ( u_filter.sum_q\[7\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_filter.sum_q\[7\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _n101_ ( _101_ Y ) ( _110_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_filter.sum_q\[0\]$_DFF_P_ CLK ) ( u_filter.sum_q\[1\]$_DFF_P_ CLK ) ( u_filter.sum_q\[2\]$_DFF_P_ CLK ) ( u_filter.sum_q\[3\]$_DFF_P_ CLK ) ( u_filter.sum_q\[4\]$_DFF_P_ CLK ) ( u_filter.sum_q\[5\]$_DFF_P_ CLK ) ( u_filter.sum_q\[6\]$_DFF_P_ CLK ) ( u_filter.sum_q\[7\]$_DFF_P_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( _110_ B ) + USE SIGNAL ;
    - tap_in[0] ( PIN tap_in[0] ) ( u_filter.sum_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - grad_out[0] ( PIN grad_out[0] ) ( _111_ Y ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( _112_ Y ) + USE SIGNAL ;
    - out_data[1] ( PIN out_data[1] ) ( _113_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
