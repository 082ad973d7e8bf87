VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1090 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA12_0
      + RECT M1 ( -9 -9 ) ( 9 9 )
      + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 46 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 540 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 918 540 ) N ;
    - u_regfile regfile_8x8 + FIXED ( 50000 5000 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 12000 13500 ) N ;
    - spare_0_flop_1 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 13512 13500 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 15024 13500 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_R + SOURCE USER + PLACED ( 16536 13500 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 12000 13770 ) FS ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 13512 13770 ) FS ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15024 13770 ) FS ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16536 13770 ) FS ;
    - spare_0_aoi AOI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 12000 14040 ) N ;
    - spare_0_oai OAI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 13512 14040 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 15024 14040 ) N ;
    - spare_0_xnor XNOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 16536 14040 ) N ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + PLACED ( 12000 14310 ) FS ;
    - spare_0_buf_1 BUFx4_ASAP7_75t_R + SOURCE USER + PLACED ( 13512 14310 ) FS ;
    - spare_0_hold HB2xp67_ASAP7_75t_R + SOURCE USER + PLACED ( 15024 14310 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 16536 14310 ) FS ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 42012 43740 ) N ;
    - spare_1_flop_1 SDFHx1_ASAP7_75t_R + SOURCE USER + PLACED ( 43524 43740 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 43740 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_R + SOURCE USER + PLACED ( 46548 43740 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 42012 44010 ) FS ;
    - spare_1_nand_1 NAND2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 43524 44010 ) FS ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 44010 ) FS ;
    - spare_1_nor_1 NOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 46548 44010 ) FS ;
    - spare_1_aoi AOI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 42012 44280 ) N ;
    - spare_1_oai OAI21x1_ASAP7_75t_R + SOURCE USER + PLACED ( 43524 44280 ) N ;
    - spare_1_xor XOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 44280 ) N ;
    - spare_1_xnor XNOR2x1_ASAP7_75t_R + SOURCE USER + PLACED ( 46548 44280 ) N ;
    - spare_1_buf_0 BUFx2_ASAP7_75t_R + SOURCE USER + PLACED ( 42012 44550 ) FS ;
    - spare_1_buf_1 BUFx4_ASAP7_75t_R + SOURCE USER + PLACED ( 43524 44550 ) FS ;
    - spare_1_hold HB2xp67_ASAP7_75t_R + SOURCE USER + PLACED ( 45036 44550 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 46548 44550 ) FS ;
    - u_core.state_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 9990 ) N ;
    - u_core.state_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19980 16200 ) FS ;
    - u_core.count_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST
      + PLACED ( 40014 40500 ) N ;
    - u_core.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48006 49950 ) FS ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 56700 2700 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 10800 10260 ) N ;
    - _102_ NAND2x1_ASAP7_75t_R + PLACED ( 11340 10260 ) N ;
    - _103_ BUFx2_ASAP7_75t_SL + PLACED ( 41040 40770 ) FS ;
    - _104_ TIELOx1_ASAP7_75t_L + PLACED ( 41580 40770 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 30024 30240 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( u_core.u_gate.u_icg CLK ) ( u_core.state_q\[3\]$_DFF_P_ CLK ) ( u_core.state_q\[4\]$_DFF_P_ CLK ) ( u_regfile clk )
      ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_core.count_q$_DFF_P_ CLK ) ( u_core.flag_q$_DFF_P_ CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK )
      + ROUTED M2 ( 30200 30300 ) ( 30200 45000 )
      NEW M3 ( 30200 45000 ) ( 42100 45000 )
      + USE CLOCK ;
    - din ( PIN din ) ( _101_ A ) + USE SIGNAL ;
    - dout ( u_core.flag_q$_DFF_P_ QN ) ( PIN dout ) + USE SIGNAL ;
    - low ( _104_ L ) ( u_core.state_q\[3\]$_DFF_P_ SI ) ( u_core.state_q\[4\]$_DFF_P_ SI ) ( u_core.flag_q$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( _101_ Y ) ( _102_ A ) ( u_core.state_q\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( _102_ Y ) ( u_core.state_q\[4\]$_DFF_P_ D ) ( _103_ A ) + USE SIGNAL ;
    - n3 ( _103_ Y ) ( u_core.count_q$_DFF_P_ D ) ( u_core.flag_q$_DFF_P_ D ) + USE SIGNAL ;
    - rd_data ( u_regfile rd_out ) ( _102_ B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.state_q\[3\]$_DFF_P_ SE ) ( u_core.state_q\[4\]$_DFF_P_ SE ) ( u_core.flag_q$_DFF_P_ SE ) ( u_core.u_gate.u_icg SE ) + USE SIGNAL ;
    - spare_0_inv_0_y ( spare_0_inv_0 Y ) + USE SIGNAL ;
    - spare_0_tie_net ( spare_0_tie L ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SE )
      ( spare_0_flop_1 SI ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_nand_1 A )
      ( spare_0_nand_1 B ) ( spare_0_nor_0 A ) ( spare_0_nor_0 B ) ( spare_0_nor_1 A ) ( spare_0_nor_1 B ) ( spare_0_aoi A1 )
      ( spare_0_aoi A2 ) ( spare_0_aoi B ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B ) ( spare_0_xor A )
      ( spare_0_xor B ) ( spare_0_xnor A ) ( spare_0_xnor B ) ( spare_0_buf_0 A ) ( spare_0_buf_1 A ) ( spare_0_hold A ) + USE SIGNAL ;
    - spare_1_tie_net ( spare_1_tie L ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SE ) ( spare_1_flop_0 SI ) ( spare_1_flop_1 D ) ( spare_1_flop_1 SE )
      ( spare_1_flop_1 SI ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_nand_0 A ) ( spare_1_nand_0 B ) ( spare_1_nand_1 A )
      ( spare_1_nand_1 B ) ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B ) ( spare_1_aoi A1 )
      ( spare_1_aoi A2 ) ( spare_1_aoi B ) ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B ) ( spare_1_xor A )
      ( spare_1_xor B ) ( spare_1_xnor A ) ( spare_1_xnor B ) ( spare_1_buf_0 A ) ( spare_1_buf_1 A ) ( spare_1_hold A ) + USE SIGNAL ;
END NETS
END DESIGN
