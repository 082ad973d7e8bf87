VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 26 ;
    - input1 BUFx4_ASAP7_75t_R + PLACED ( 1080 10260 ) N ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 1080 15660 ) N ;
    - mode_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 15660 ) N ;
    - _11_ NAND2x1_ASAP7_75t_R + PLACED ( 16000 12960 ) FS ;
    - ready_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 12960 ) FS ;
    - _12_ NOR2x1_ASAP7_75t_R + PLACED ( 26000 15660 ) N ;
    - limit_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 15660 ) N ;
    - _13_ OAI21x1_ASAP7_75t_R + PLACED ( 36000 10260 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 78000 15660 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 22000 21600 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 18000 21600 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 19620 21600 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 20160 21600 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 18000 21870 ) FS ;
    - spare_0_aoi AOI21x1_ASAP7_75t_R + PLACED ( 18648 21870 ) FS ;
    - spare_0_oai OAI21x1_ASAP7_75t_R + PLACED ( 19512 21870 ) FS ;
    - spare_0_buf_1 BUFx4_ASAP7_75t_R + PLACED ( 20376 21870 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 64000 48600 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 48600 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 61620 48600 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 62160 48600 ) N ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 60000 48870 ) FS ;
    - spare_1_aoi AOI21x1_ASAP7_75t_R + PLACED ( 60648 48870 ) FS ;
    - spare_1_oai OAI21x1_ASAP7_75t_R + PLACED ( 61512 48870 ) FS ;
    - spare_1_buf_1 BUFx4_ASAP7_75t_R + PLACED ( 62376 48870 ) FS ;
END COMPONENTS
END DESIGN
