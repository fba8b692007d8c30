# ============================================================================
# top_floorplan_release.lef  Slice abstract of a release, for the cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mrl_slice
  FOREIGN mrl_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 122.148 BY 118.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 0 56.76 0.084 ;
    END
  END clk
  PIN core_rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 118.716 55.608 118.8 ;
    END
  END core_rst
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.424 118.716 23.448 118.8 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 116.313 119.988 116.601 ;
        RECT  2.16 110.913 119.988 111.201 ;
    END
  END VDD
END mrl_slice

END LIBRARY
