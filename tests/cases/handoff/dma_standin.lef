#==============================================================================
# dma_standin.lef    Stand-in for the DMA engine in the notch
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
  SIZE 90.500 BY 63.500 ;
  OBS
    LAYER M1 ;
      RECT  0.000 0.000 90.500 63.500 ;
    LAYER M2 ;
      RECT  0.000 0.000 90.500 63.500 ;
    LAYER M3 ;
      RECT  0.000 0.000 90.500 63.500 ;
    LAYER M4 ;
      RECT  0.000 0.000 90.500 63.500 ;
  END
END dma_standin

END LIBRARY
