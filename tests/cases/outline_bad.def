# ============================================================================
# outline_bad.def
# Placement of a few cells in the square core
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154440 154440 ) ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2808 2160 ) N ;
    - u_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3024 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
