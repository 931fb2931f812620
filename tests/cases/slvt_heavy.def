# ============================================================================
# slvt_heavy.def : placed cells with three SLVT cells in five
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 9 ;
    - u_tap_left TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - u_inverter INVx1_ASAP7_75t_SL + PLACED ( 2160 270 ) FS ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 2700 270 ) FS ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - u_decap DECAPx4_ASAP7_75t_SL + PLACED ( 3780 270 ) FS ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 4860 270 ) FS ;
    - u_tap_right TAPCELL_ASAP7_75t_SL + FIXED ( 10260 0 ) N ;
END COMPONENTS
END DESIGN
