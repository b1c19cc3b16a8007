# -----------------------------------------------------------------------------
# das_top_bad_floorplan.def: broken top floorplan that the check must refuse
# -----------------------------------------------------------------------------
# u_fiber1 is flipped, the channel above it is 60 um wide, res0_valid sits on
# the west edge, a TopMetal1 stripe crosses u_fiber2 and u_fiber3 has no
# TopMetal1 blockage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN das_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5070240 1448640 ) ;
COMPONENTS 4 ;
    - u_fiber0 das_fiber + FIRM ( 90240 22680 ) N ;
    - u_fiber1 das_fiber + FIRM ( 90240 378000 ) FS ;
    - u_fiber2 das_fiber + FIRM ( 90240 755520 ) N ;
    - u_fiber3 das_fiber + FIRM ( 90240 1110840 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1500 -1500 ) ( 1500 1500 )
        + FIXED ( 1500 3500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1500 -1500 ) ( 1500 1500 )
        + FIXED ( 1500 11060 ) N ;
    - smp0_valid + NET smp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 180180 ) N ;
    - res0_valid + NET res0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 190260 ) N ;
    - raw_out[0] + NET raw_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 5069880 11340 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 736680 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER TopMetal1 RECT ( 90240 22680 ) ( 4895520 340200 ) ;
    - LAYER TopMetal1 RECT ( 90240 378000 ) ( 4895520 695520 ) ;
    - LAYER TopMetal1 RECT ( 90240 755520 ) ( 4895520 1073040 ) ;
    - PLACEMENT RECT ( 88240 22680 ) ( 4897520 340200 ) ;
    - PLACEMENT RECT ( 88240 378000 ) ( 4897520 695520 ) ;
    - PLACEMENT RECT ( 88240 755520 ) ( 4897520 1073040 ) ;
    - PLACEMENT RECT ( 88240 1110840 ) ( 4897520 1428360 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 50000 3150 ) ( * 1445490 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2000000 700000 ) ( * 900000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 0 3500 ) ( 5070240 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 0 11060 ) ( 5070240 * ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
