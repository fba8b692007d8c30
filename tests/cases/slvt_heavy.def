# ============================================================================
# slvt_heavy.def  Ten cells, three of them SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u5 BUFx2_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - u6 BUFx2_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
    - u7 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1890 ) N ;
    - u8 AND2x2_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u9 OR2x2_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
END COMPONENTS
END DESIGN
