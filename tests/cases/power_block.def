VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - clkbuf_0 BUFx4f_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_unit.stage_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 53000 1000 ) N ;
    - u_other.take_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 103000 1000 ) N ;
END COMPONENTS
END DESIGN
