VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rqn_tile
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN xo_1_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 15.99 10.01 16.01 ;
    END
  END xo_1_flit[0]
  PIN mi_1_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 13.99 10.01 14.01 ;
    END
  END mi_1_flit[0]
  PIN xo_4_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 11.99 10.01 12.01 ;
    END
  END xo_4_flit[0]
  PIN mi_4_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 9.99 10.01 10.01 ;
    END
  END mi_4_flit[0]
  PIN mo_0_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 7.99 10.01 8.01 ;
    END
  END mo_0_flit[0]
  PIN rc_0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 5.99 10.01 6.01 ;
    END
  END rc_0[0]
  PIN mo_0_flit[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.99 3.99 10.01 4.01 ;
    END
  END mo_0_flit[30]
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.99 19.99 5.01 20.01 ;
    END
  END cfg_valid
  PIN cfg_tile_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.99 19.99 3.01 20.01 ;
    END
  END cfg_tile_id[0]
  PIN lnk_0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT -0.01 9.99 0.01 10.01 ;
    END
  END lnk_0_valid
  OBS
    LAYER M1 ;
     RECT 0 0 10 20 ;
    LAYER M2 ;
     RECT 0 0 10 20 ;
    LAYER M3 ;
     RECT 0 0 10 20 ;
    LAYER M4 ;
     RECT 0 0 10 20 ;
    LAYER M5 ;
     RECT 0 0 10 20 ;
    LAYER M6 ;
     RECT 0 0 10 20 ;
  END
END rqn_tile
END LIBRARY
