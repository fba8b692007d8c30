# ============================================================================
# top_floorplan_release.def  Top outline of a release, for the cases
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 559440 279720 ) ;
COMPONENTS 8 ;
    - u_slice0 mrl_slice + FIXED ( 28512 150660 ) N ;
    - u_slice1 mrl_slice + FIXED ( 162432 150660 ) N ;
    - u_slice2 mrl_slice + FIXED ( 296352 150660 ) N ;
    - u_slice3 mrl_slice + FIXED ( 430272 150660 ) N ;
    - u_slice4 mrl_slice + FIXED ( 28512 19980 ) N ;
    - u_slice5 mrl_slice + FIXED ( 162432 19980 ) N ;
    - u_slice6 mrl_slice + FIXED ( 296352 19980 ) N ;
    - u_slice7 mrl_slice + FIXED ( 430272 19980 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 144732 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 243036 279678 ) N ;
    - rsp_valid[0] + NET rsp_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 291420 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 559398 142140 ) N ;
END PINS
END DESIGN
