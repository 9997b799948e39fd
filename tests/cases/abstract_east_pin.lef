# Pins taken from the abstract of run final-10 (make views), with rx_ready
# moved onto the east edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rcp
  FOREIGN rcp 0 0 ;
  CLASS BLOCK ;
  SIZE 5916 BY 1183.2 ;
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2496.38 1182.48 2496.58 1183.2 ;
    END
  END rpt_valid
  PIN rx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5915.28 600.2 5916 600.4 ;
    END
  END rx_ready
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3465.98 0 3466.18 0.72 ;
    END
  END rx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  22.58 0 24.78 1183.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  98.18 0 100.38 1183.2 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 5916 1183.2 ;
    LAYER Metal2 ;
     RECT  0 0 5916 1183.2 ;
    LAYER Metal3 ;
     RECT  0 0 5916 1183.2 ;
    LAYER Metal4 ;
     RECT  0 0 5916 1183.2 ;
    LAYER Metal5 ;
     RECT  0 0 5916 1183.2 ;
    LAYER TopMetal1 ;
     RECT  0 0 5916 1183.2 ;
  END
END rcp
END LIBRARY
