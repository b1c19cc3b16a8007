# -----------------------------------------------------------------------------
# das_top_bad_floorplan.lef: partition outline for the broken top floorplan
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO das_fiber
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4805.28 BY 317.52 ;
END das_fiber
END LIBRARY
