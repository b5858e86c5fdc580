# Abstract of the chip's bond pad, as flow/lib/stream_chip_gds.py draws it: the
# kit's square bond pad PCell, 70 um wide and 66 um deep, and a 4 um exit strip
# on Metal3 to TopMetal2 along the edge that meets the pad cell. The pad has no
# Metal1 or Metal2 (a Metal2 plate under it breaks Pad.fR_M2), so its pin is the
# TopMetal2 plate and the exit strip, and the obstructions keep the router out
# of the whole 70 x 70 um on Metal1 to TopMetal1.
VERSION 5.8 ;

MACRO bondpad_70x70
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN bondpad_70x70 0 0 ;
  SIZE 70.0 BY 70.0 ;
  SYMMETRY X Y R90 ;
  SITE sg13g2_ioSite ;
  PIN pad
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 66.0 70.0 70.0 ;
      LAYER Metal4 ;
        RECT 0 66.0 70.0 70.0 ;
      LAYER Metal5 ;
        RECT 0 66.0 70.0 70.0 ;
      LAYER TopMetal1 ;
        RECT 0 66.0 70.0 70.0 ;
      LAYER TopMetal2 ;
        RECT 0 0 70.0 70.0 ;
    END
  END pad

  OBS
    LAYER Metal1 ;
      RECT 0 0 70.0 70.0 ;
    LAYER Metal2 ;
      RECT 0 0 70.0 70.0 ;
    LAYER Metal3 ;
      RECT 0 0 70.0 70.0 ;
    LAYER Metal4 ;
      RECT 0 0 70.0 70.0 ;
    LAYER Metal5 ;
      RECT 0 0 70.0 70.0 ;
    LAYER TopMetal1 ;
      RECT 0 0 70.0 70.0 ;
  END
END bondpad_70x70
