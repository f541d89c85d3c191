VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ; # Min Width
  SPACING 0.05 ;
  PROPERTY LEF58_SPACING "
    SPACING 0.05 ENDOFLINE 0.06 WITHIN 0.02 ; " ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
  SPACING 0.1 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
  SPACING 0.1 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
END M6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
END M7

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER M5 ;
    RECT -0.05 -0.05 0.05 0.05 ;
END VIA45

SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.2 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.04 0.05 0.06 0.15 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.14 0.05 0.16 0.15 ;
    END
  END Y
END BUFx2_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.09 0.05 0.11 0.15 ;
    END
  END D
  PIN CLK
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.49 0.05 0.51 0.15 ;
    END
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.89 0.05 0.91 0.15 ;
    END
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.2 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.09 0.05 0.11 0.15 ;
    END
  END L
END TIELOx1_ASAP7_75t_R

END LIBRARY
