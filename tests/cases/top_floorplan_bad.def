# ============================================================================
# top_floorplan_bad.def  Top outline with floorplan faults
# ============================================================================

# The die is 560 um wide instead of 572.4, the channel after column 1 of the
# north row is 14 um, u_slice5 is mirrored and rec_tvalid is on the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 286200 ) ;
COMPONENTS 8 ;
    - u_slice0 mrl_slice + FIXED ( 25920 153900 ) N ;
    - u_slice1 mrl_slice + FIXED ( 163728 153900 ) N ;
    - u_slice2 mrl_slice + FIXED ( 303764 153900 ) N ;
    - u_slice3 mrl_slice + FIXED ( 439344 153900 ) N ;
    - u_slice4 mrl_slice + FIXED ( 25920 19980 ) N ;
    - u_slice5 mrl_slice + FIXED ( 163728 19980 ) FN ;
    - u_slice6 mrl_slice + FIXED ( 301536 19980 ) N ;
    - u_slice7 mrl_slice + FIXED ( 439344 19980 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 146880 ) E ;
    - rec_tvalid + NET rec_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 286200 0 ) N ;
    - rsp_valid[0] + NET rsp_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 290000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 560000 140000 ) W ;
END PINS
END DESIGN
