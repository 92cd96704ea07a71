# ============================================================================
# slvt_heavy.def
# Placed cells with an SLVT share over the cap
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_inv0 INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv1 INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
END COMPONENTS
END DESIGN
