VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warbler_rqn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298566 510840 ) ;
COMPONENTS 10 ;
    - u_tile_0 rqn_tile + FIXED ( 9744 387072 ) N ;
    - u_tile_0_149757 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 65556 503280 ) N ;
    - u_tile_1 rqn_tile + FIXED ( 9744 261312 ) N ;
    - u_tile_2 rqn_tile + FIXED ( 9744 135552 ) N ;
    - u_tile_3 rqn_tile + FIXED ( 9744 9792 ) N ;
    - u_tile_4 rqn_tile + FIXED ( 234840 387072 ) FN ;
    - u_tile_5 rqn_tile + FIXED ( 234840 261312 ) FN ;
    - u_tile_6 rqn_tile + FIXED ( 234840 135552 ) FN ;
    - u_tile_7 rqn_tile + FIXED ( 234840 9792 ) FN ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 147000 260000 ) N ;
END COMPONENTS
END DESIGN
