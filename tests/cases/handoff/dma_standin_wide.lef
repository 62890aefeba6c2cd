#==============================================================================
# dma_standin_wide.lef    Bad input: stand-in 2 um too wide and tall
#==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO dma_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 92.500 BY 65.500 ;
  OBS
    LAYER M1 ;
      RECT  0.000 0.000 92.500 65.500 ;
    LAYER M2 ;
      RECT  0.000 0.000 92.500 65.500 ;
    LAYER M3 ;
      RECT  0.000 0.000 92.500 65.500 ;
    LAYER M4 ;
      RECT  0.000 0.000 92.500 65.500 ;
  END
END dma_standin

END LIBRARY
