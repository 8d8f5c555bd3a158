# ============================================================================
# outline_full.def
# Placement of a few cells in the frozen die
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frg_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202770 136080 ) ;
COMPONENTS 2 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2808 2160 ) N ;
END COMPONENTS
END DESIGN
