# =====================================================================
# floorplan_spares.lef : tie cell for the spare cluster test
# =====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO TIELO
  CLASS CORE TIELOW ;
  ORIGIN 0 0 ;
  SIZE 0.4 BY 1.0 ;
  SITE coresite ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TIELO

END LIBRARY
