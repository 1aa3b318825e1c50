# =====================================================================
# floorplan_small.lef : cells for the floorplan check test
# =====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE coresite
  CLASS CORE ;
  SIZE 0.2 BY 1.0 ;
END coresite

MACRO RAMA
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.0 BY 40.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.0 39.0 0.1 39.1 ;
    END
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.0 1.0 0.1 1.1 ;
    END
  END rd_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.0 20.0 40.0 20.1 ;
    END
  END VDD
END RAMA

MACRO BLOCKC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 8.0 BY 1.0 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BLOCKC

MACRO SDFHX
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 8.0 BY 1.0 ;
  SITE coresite ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END SDFHX

END LIBRARY
