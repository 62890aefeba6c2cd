#==============================================================================
# vt_heavy.def    Bad input: two of three cells SLVT
#==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - slow_gate INVx1_ASAP7_75t_L ;
    - fast_gate_0 INVx1_ASAP7_75t_SL ;
    - fast_gate_1 INVx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
