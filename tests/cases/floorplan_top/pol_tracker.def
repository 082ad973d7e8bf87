# synthetic pol_tracker for the floorplan check tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pol_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 17000 ) ;
VIAS 1 ;
    - via5_6_120_120 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 40 40  + ENCLOSURE 0 0 0 0  + ROWCOL 1 1  ;
END VIAS
COMPONENTS 28 ;
    - u_tile_0 lane_tile + FIXED ( 13000 3000 ) N ;
    - u_tile_1 lane_tile + FIXED ( 26000 3000 ) FN ;
    - u_tile_2 lane_tile + FIXED ( 38000 3000 ) N ;
    - u_tile_3 lane_tile + FIXED ( 51000 3000 ) FN ;
    - u_tile_4 lane_tile + FIXED ( 73000 3000 ) N ;
    - u_tile_5 lane_tile + FIXED ( 86000 3000 ) FN ;
    - u_tile_6 lane_tile + FIXED ( 98000 3000 ) N ;
    - u_tile_7 lane_tile + FIXED ( 111000 3000 ) FN ;
    - u_input_feeder.u_buffer.u_bank_0 fakeregfile_64x64 + FIXED ( 63000 2500 ) FN ;
    - u_input_feeder.u_buffer.u_bank_1 fakeregfile_64x64 + FIXED ( 63000 6500 ) FN ;
    - u_input_feeder.u_buffer.u_bank_2 fakeregfile_64x64 + FIXED ( 63000 10500 ) FN ;
    - u_delay_line.u_delay.u_bank_0 fakeregfile_64x64 + FIXED ( 68000 2500 ) N ;
    - u_delay_line.u_delay.u_bank_1 fakeregfile_64x64 + FIXED ( 68000 6500 ) N ;
    - u_delay_line.u_delay.u_bank_2 fakeregfile_64x64 + FIXED ( 68000 10500 ) N ;
    - u_gradient_reduce\.u_pair_0\.sum_q\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23800 6480 ) N ;
    - u_gradient_reduce.u_pair_1.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48800 6480 ) N ;
    - u_gradient_reduce.u_quad_0.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48800 9180 ) N ;
    - u_gradient_reduce.u_pair_2.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 83800 6480 ) N ;
    - u_gradient_reduce.u_quad_1.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 83800 9180 ) N ;
    - u_gradient_reduce.u_pair_3.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108800 6480 ) N ;
    - u_gradient_reduce.u_accumulators.accumulator_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65500 3240 ) N ;
    - u_gradient_reduce.u_accumulators.accumulator_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65500 5400 ) N ;
    - u_gradient_reduce.u_accumulators.accumulator_q\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65500 8100 ) N ;
    - u_gradient_reduce.u_accumulators.accumulator_q\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65500 10800 ) N ;
    - u_axi_regfile.adapt$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 65500 13500 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 24200 8100 ) N ;
    - _201_ NAND2x1_ASAP7_75t_R + PLACED ( 23800 8640 ) N ;
    - _202_ NAND2x1_ASAP7_75t_R + PLACED ( 66000 1080 ) N ;
END COMPONENTS
PINS 59 ;
    - clk + NET clk + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 600 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 940 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 1280 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 1620 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 1960 ) N ;
    - s_axi_awready + NET s_axi_awready + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 2300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 2640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 2980 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 3320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 3660 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 4000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 4340 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 4680 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 5020 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 5360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 5700 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 6040 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 6380 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 6720 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 7060 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 7400 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 7740 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 8080 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 8420 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 8760 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 9100 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 9440 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 9780 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 10120 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 10460 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 10800 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 11140 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 11480 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 11820 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 12160 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 12500 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 12840 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 13180 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 13520 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 13860 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 14200 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 14540 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 14880 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15220 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15560 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15900 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 16240 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 66000 120 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 66480 120 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 66960 120 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 67008 16880 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 18016 16880 ) N ;
    - out_data[32] + NET out_data[32] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 31016 16880 ) N ;
    - out_data[64] + NET out_data[64] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 43016 16880 ) N ;
    - out_data[96] + NET out_data[96] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 56016 16880 ) N ;
    - out_data[128] + NET out_data[128] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 78016 16880 ) N ;
    - out_data[160] + NET out_data[160] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 91016 16880 ) N ;
    - out_data[192] + NET out_data[192] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 103016 16880 ) N ;
    - out_data[224] + NET out_data[224] + DIRECTION OUTPUT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 116016 16880 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 61000 1080 ) ( 73000 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 61000 1080 ) ( 73000 1080 )
      NEW M5 120 + SHAPE STRIPE ( 66200 540 ) ( 66200 16460 )
      NEW M8 500 + SHAPE STRIPE ( 540 8000 ) ( 123460 8000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 540 ) ( 30000 16460 )
      NEW M5 0 + SHAPE STRIPE ( 66200 8000 ) via5_6_120_120
      NEW M8 0 + SHAPE STRIPE ( 30000 8000 ) VIA89 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 61000 2080 ) ( 73000 2080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 61000 2080 ) ( 73000 2080 )
      NEW M5 120 + SHAPE STRIPE ( 67200 540 ) ( 67200 16460 )
      NEW M8 500 + SHAPE STRIPE ( 540 9000 ) ( 123460 9000 )
      NEW M9 1600 + SHAPE STRIPE ( 31000 540 ) ( 31000 16460 )
      NEW M5 0 + SHAPE STRIPE ( 67200 9000 ) via5_6_120_120
      NEW M8 0 + SHAPE STRIPE ( 31000 9000 ) VIA89 ;
END SPECIALNETS
NETS 66 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_gradient_reduce.u_pair_0.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain0_P0_ ( u_gradient_reduce.u_pair_0.sum_q\[0\]$_DFF_P_ QN ) ( _201_ A ) ( u_tile_0 scan_in[0] ) ;
    - _tile0_so0_ ( u_tile_0 scan_out[0] ) ( rebuffer1 A ) ;
    - _rebuffer1_ ( rebuffer1 Y ) ( u_tile_1 scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tile_1 scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile_0 scan_in[1] ) ;
    - _tile0_so1_ ( u_tile_0 scan_out[1] ) ( u_tile_1 scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tile_1 scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tile_0 scan_in[2] ) ;
    - _tile0_so2_ ( u_tile_0 scan_out[2] ) ( u_tile_1 scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_tile_1 scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tile_0 scan_in[3] ) ;
    - _tile0_so3_ ( u_tile_0 scan_out[3] ) ( u_tile_1 scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_tile_1 scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_gradient_reduce.u_pair_1.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain4_P1_ ( u_gradient_reduce.u_pair_1.sum_q\[0\]$_DFF_P_ QN ) ( u_tile_2 scan_in[0] ) ;
    - _tile2_so0_ ( u_tile_2 scan_out[0] ) ( u_tile_3 scan_in[0] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_tile_3 scan_out[0] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_gradient_reduce.u_quad_0.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain5_Q0_ ( u_gradient_reduce.u_quad_0.sum_q\[0\]$_DFF_P_ QN ) ( u_tile_2 scan_in[1] ) ;
    - _tile2_so1_ ( u_tile_2 scan_out[1] ) ( u_tile_3 scan_in[1] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_tile_3 scan_out[1] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_tile_2 scan_in[2] ) ;
    - _tile2_so2_ ( u_tile_2 scan_out[2] ) ( u_tile_3 scan_in[2] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_tile_3 scan_out[2] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_tile_2 scan_in[3] ) ;
    - _tile2_so3_ ( u_tile_2 scan_out[3] ) ( u_tile_3 scan_in[3] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_tile_3 scan_out[3] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_gradient_reduce.u_pair_2.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain8_P2_ ( u_gradient_reduce.u_pair_2.sum_q\[0\]$_DFF_P_ QN ) ( u_tile_4 scan_in[0] ) ;
    - _tile4_so0_ ( u_tile_4 scan_out[0] ) ( u_tile_5 scan_in[0] ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_tile_5 scan_out[0] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_gradient_reduce.u_quad_1.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain9_Q1_ ( u_gradient_reduce.u_quad_1.sum_q\[0\]$_DFF_P_ QN ) ( u_tile_4 scan_in[1] ) ;
    - _tile4_so1_ ( u_tile_4 scan_out[1] ) ( u_tile_5 scan_in[1] ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_tile_5 scan_out[1] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_tile_4 scan_in[2] ) ;
    - _tile4_so2_ ( u_tile_4 scan_out[2] ) ( u_tile_5 scan_in[2] ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_tile_5 scan_out[2] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_tile_4 scan_in[3] ) ;
    - _tile4_so3_ ( u_tile_4 scan_out[3] ) ( u_tile_5 scan_in[3] ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_tile_5 scan_out[3] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_gradient_reduce.u_pair_3.sum_q\[0\]$_DFF_P_ SI ) ;
    - _chain12_P3_ ( u_gradient_reduce.u_pair_3.sum_q\[0\]$_DFF_P_ QN ) ( u_tile_6 scan_in[0] ) ;
    - _tile6_so0_ ( u_tile_6 scan_out[0] ) ( u_tile_7 scan_in[0] ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_tile_7 scan_out[0] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_tile_6 scan_in[1] ) ;
    - _tile6_so1_ ( u_tile_6 scan_out[1] ) ( u_tile_7 scan_in[1] ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_tile_7 scan_out[1] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_tile_6 scan_in[2] ) ;
    - _tile6_so2_ ( u_tile_6 scan_out[2] ) ( u_tile_7 scan_in[2] ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_tile_7 scan_out[2] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_tile_6 scan_in[3] ) ;
    - _tile6_so3_ ( u_tile_6 scan_out[3] ) ( u_tile_7 scan_in[3] ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_tile_7 scan_out[3] ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_gradient_reduce.u_accumulators.accumulator_q\[0\]$_SDFF_PP0_ SI ) ;
    - _chain16_A0_ ( u_gradient_reduce.u_accumulators.accumulator_q\[0\]$_SDFF_PP0_ QN ) ( u_gradient_reduce.u_accumulators.accumulator_q\[1\]$_SDFF_PP0_ SI ) ;
    - _chain16_A1_ ( u_gradient_reduce.u_accumulators.accumulator_q\[1\]$_SDFF_PP0_ QN ) ( PIN scan_out[16] ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_gradient_reduce.u_accumulators.accumulator_q\[2\]$_SDFF_PP0_ SI ) ;
    - _chain17_A2_ ( u_gradient_reduce.u_accumulators.accumulator_q\[2\]$_SDFF_PP0_ QN ) ( PIN scan_out[17] ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_gradient_reduce.u_accumulators.accumulator_q\[3\]$_SDFF_PP0_ SI ) ;
    - _chain18_A3_ ( u_gradient_reduce.u_accumulators.accumulator_q\[3\]$_SDFF_PP0_ QN ) ( PIN scan_out[18] ) ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_axi_regfile.adapt$_DFF_P_ SI ) ;
    - _chain19_X0_ ( u_axi_regfile.adapt$_DFF_P_ QN ) ( PIN scan_out[19] ) ;
    - clk ( PIN clk ) ( u_gradient_reduce.u_pair_0.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_pair_1.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_quad_0.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_pair_2.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_quad_1.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_pair_3.sum_q\[0\]$_DFF_P_ CLK ) ( u_gradient_reduce.u_accumulators.accumulator_q\[0\]$_SDFF_PP0_ CLK ) ( u_gradient_reduce.u_accumulators.accumulator_q\[1\]$_SDFF_PP0_ CLK ) ( u_gradient_reduce.u_accumulators.accumulator_q\[2\]$_SDFF_PP0_ CLK ) ( u_gradient_reduce.u_accumulators.accumulator_q\[3\]$_SDFF_PP0_ CLK ) ( u_axi_regfile.adapt$_DFF_P_ CLK ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_tile_4 clk ) ( u_tile_5 clk ) ( u_tile_6 clk ) ( u_tile_7 clk ) + USE CLOCK ;
    - in_valid ( PIN in_valid ) ( _202_ A ) ;
END NETS
END DESIGN
