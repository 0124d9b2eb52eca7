VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER LVTN
  TYPE IMPLANT ;
END LVTN

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4

END LIBRARY
