# ==============================================================================
# density_short.def  Compact outline with Metal3 missing in the east
# ==============================================================================
#
# Metal1 to Metal5 are stripes 100 um wide at a pitch of 200 um, 50% in
# every window, except that Metal3 stops at x = 900 um. The windows at x = 800
# and 1155 um hold 12.5% and 0% of Metal3.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddsfw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1955000 1504000 ) ;

SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED + RECT Metal1 ( 0 0 ) ( 100000 1504000 )
      + ROUTED + RECT Metal1 ( 200000 0 ) ( 300000 1504000 )
      + ROUTED + RECT Metal1 ( 400000 0 ) ( 500000 1504000 )
      + ROUTED + RECT Metal1 ( 600000 0 ) ( 700000 1504000 )
      + ROUTED + RECT Metal1 ( 800000 0 ) ( 900000 1504000 )
      + ROUTED + RECT Metal1 ( 1000000 0 ) ( 1100000 1504000 )
      + ROUTED + RECT Metal1 ( 1200000 0 ) ( 1300000 1504000 )
      + ROUTED + RECT Metal1 ( 1400000 0 ) ( 1500000 1504000 )
      + ROUTED + RECT Metal1 ( 1600000 0 ) ( 1700000 1504000 )
      + ROUTED + RECT Metal1 ( 1800000 0 ) ( 1900000 1504000 )
      + ROUTED + RECT Metal2 ( 0 0 ) ( 100000 1504000 )
      + ROUTED + RECT Metal2 ( 200000 0 ) ( 300000 1504000 )
      + ROUTED + RECT Metal2 ( 400000 0 ) ( 500000 1504000 )
      + ROUTED + RECT Metal2 ( 600000 0 ) ( 700000 1504000 )
      + ROUTED + RECT Metal2 ( 800000 0 ) ( 900000 1504000 )
      + ROUTED + RECT Metal2 ( 1000000 0 ) ( 1100000 1504000 )
      + ROUTED + RECT Metal2 ( 1200000 0 ) ( 1300000 1504000 )
      + ROUTED + RECT Metal2 ( 1400000 0 ) ( 1500000 1504000 )
      + ROUTED + RECT Metal2 ( 1600000 0 ) ( 1700000 1504000 )
      + ROUTED + RECT Metal2 ( 1800000 0 ) ( 1900000 1504000 )
      + ROUTED + RECT Metal3 ( 0 0 ) ( 100000 1504000 )
      + ROUTED + RECT Metal3 ( 200000 0 ) ( 300000 1504000 )
      + ROUTED + RECT Metal3 ( 400000 0 ) ( 500000 1504000 )
      + ROUTED + RECT Metal3 ( 600000 0 ) ( 700000 1504000 )
      + ROUTED + RECT Metal3 ( 800000 0 ) ( 900000 1504000 )
      + ROUTED + RECT Metal4 ( 0 0 ) ( 100000 1504000 )
      + ROUTED + RECT Metal4 ( 200000 0 ) ( 300000 1504000 )
      + ROUTED + RECT Metal4 ( 400000 0 ) ( 500000 1504000 )
      + ROUTED + RECT Metal4 ( 600000 0 ) ( 700000 1504000 )
      + ROUTED + RECT Metal4 ( 800000 0 ) ( 900000 1504000 )
      + ROUTED + RECT Metal4 ( 1000000 0 ) ( 1100000 1504000 )
      + ROUTED + RECT Metal4 ( 1200000 0 ) ( 1300000 1504000 )
      + ROUTED + RECT Metal4 ( 1400000 0 ) ( 1500000 1504000 )
      + ROUTED + RECT Metal4 ( 1600000 0 ) ( 1700000 1504000 )
      + ROUTED + RECT Metal4 ( 1800000 0 ) ( 1900000 1504000 )
      + ROUTED + RECT Metal5 ( 0 0 ) ( 100000 1504000 )
      + ROUTED + RECT Metal5 ( 200000 0 ) ( 300000 1504000 )
      + ROUTED + RECT Metal5 ( 400000 0 ) ( 500000 1504000 )
      + ROUTED + RECT Metal5 ( 600000 0 ) ( 700000 1504000 )
      + ROUTED + RECT Metal5 ( 800000 0 ) ( 900000 1504000 )
      + ROUTED + RECT Metal5 ( 1000000 0 ) ( 1100000 1504000 )
      + ROUTED + RECT Metal5 ( 1200000 0 ) ( 1300000 1504000 )
      + ROUTED + RECT Metal5 ( 1400000 0 ) ( 1500000 1504000 )
      + ROUTED + RECT Metal5 ( 1600000 0 ) ( 1700000 1504000 )
      + ROUTED + RECT Metal5 ( 1800000 0 ) ( 1900000 1504000 ) ;
END SPECIALNETS

END DESIGN
