# ============================================================================
# top_floorplan_slice.lef  Slice outline for the top floorplan cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mrl_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 126.036 BY 122.040 ;
END mrl_slice

END LIBRARY
