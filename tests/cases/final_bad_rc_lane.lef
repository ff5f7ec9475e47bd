# ==========================================================================
# final_bad_rc_lane.lef
# Small partition outline for the final-layout check
# ==========================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.088 BY 13.5 ;
END rc_lane

END LIBRARY
