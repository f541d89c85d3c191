VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
TRACKS X 50 DO 600 STEP 100 LAYER M1 ;
TRACKS Y 50 DO 600 STEP 100 LAYER M1 ;
TRACKS X 50 DO 600 STEP 100 LAYER M2 ;
TRACKS Y 50 DO 600 STEP 100 LAYER M2 ;
TRACKS X 50 DO 600 STEP 100 LAYER M3 ;
TRACKS Y 50 DO 600 STEP 100 LAYER M3 ;
TRACKS X 100 DO 300 STEP 200 LAYER M4 ;
TRACKS Y 100 DO 300 STEP 200 LAYER M4 ;
TRACKS X 100 DO 300 STEP 200 LAYER M5 ;
TRACKS Y 100 DO 300 STEP 200 LAYER M5 ;
TRACKS X 200 DO 150 STEP 400 LAYER M6 ;
TRACKS Y 200 DO 150 STEP 400 LAYER M6 ;
TRACKS X 200 DO 150 STEP 400 LAYER M7 ;
TRACKS Y 200 DO 150 STEP 400 LAYER M7 ;
COMPONENTS 12 ;
    - u_tile_0 rqn_tile + FIXED ( 5000 35000 ) N ;
    - u_tile_1 rqn_tile + FIXED ( 5000 5000 ) N ;
    - u_tile_4 rqn_tile + FIXED ( 45000 35000 ) FN ;
    - u_tile_5 rqn_tile + FIXED ( 45000 5000 ) FN ;
    - link_repeater1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 35000 ) N ;
    - slew_repeater1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 47000 ) N ;
    - wire1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31000 58000 ) N ;
    - u_vg0_far DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 40000 ) N ;
    - u_vg0_near DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 43000 ) N ;
    - u_cfg_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 58000 ) N ;
    - u_misc DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 30000 ) N ;
    - u_tile_0_1 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 56000 ) N ;
END COMPONENTS
PINS 1 ;
    - lnk_0_valid + NET lnk_0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -50 ) ( 50 50 )
        + FIXED ( 0 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 800 + SHAPE STRIPE ( 30000 2000 ) ( 30000 58000 )
      NEW M7 800 + SHAPE STRIPE ( 10000 2000 ) ( 10000 58000 )
      NEW M5 400 + SHAPE STRIPE ( 20000 2000 ) ( 20000 58000 )
      NEW M6 800 + SHAPE STRIPE ( 2000 30000 ) ( 58000 30000 )
      NEW M6 800 + SHAPE STRIPE ( 2000 50000 ) ( 58000 50000 )
      NEW M2 100 + SHAPE FOLLOWPIN ( 15000 40000 ) ( 45000 40000 )
      NEW M6 0 + SHAPE STRIPE ( 30000 30000 ) VIA67 ;
END SPECIALNETS
NETS 14 ;
    - a1 ( u_tile_0 xo_1_flit[0] ) ( link_repeater1 A ) + USE SIGNAL
      + ROUTED M4 ( 15000 51000 ) ( 20000 * )
      NEW M5 ( 20000 51000 ) ( * 35000 )
      NEW M4 ( 20000 51000 ) VIA45 ;
    - a2 ( link_repeater1 Y ) ( u_tile_1 mi_1_flit[0] ) + USE SIGNAL
      + ROUTED M5 ( 20000 35000 ) ( * 19000 )
      NEW M4 ( 20000 19000 ) ( 15000 * )
      NEW M4 ( 20000 19000 ) VIA45 ;
    - b1 ( u_tile_0 xo_4_flit[0] ) ( slew_repeater1 A ) + USE SIGNAL
      + ROUTED M6 ( 15000 47000 ) ( 30000 * ) ;
    - b2 ( slew_repeater1 Y ) ( u_tile_4 mi_4_flit[0] ) + USE SIGNAL
      + ROUTED M6 ( 30000 47000 ) ( 40000 * )
      NEW M7 ( 40000 47000 ) ( * 45000 )
      NEW M6 ( 40000 45000 ) ( 45000 * )
      NEW M6 ( 40000 47000 ) VIA67
      NEW M6 ( 40000 45000 ) VIA67 ;
    - c1 ( u_tile_1 mo_0_flit[0] ) ( u_vg0_far D ) + USE SIGNAL
      + ROUTED M4 ( 15000 13000 ) ( 25000 * )
      NEW M5 ( 25000 13000 ) ( * 40000 )
      NEW M4 ( 25000 13000 ) VIA45 ;
    - c2 ( u_tile_0 mo_0_flit[0] ) ( u_vg0_near D ) + USE SIGNAL
      + ROUTED M4 ( 15000 43000 ) ( 25000 * ) ;
    - d1 ( u_vg0_far QN ) ( u_tile_1 rc_0[0] ) + USE SIGNAL
      + ROUTED M5 ( 25900 40100 ) ( * 11000 )
      NEW M4 ( 25900 11000 ) ( 15000 * )
      NEW M4 ( 25900 11000 ) VIA45 ;
    - e1 ( u_cfg_reg QN ) ( wire1 A ) + USE SIGNAL
      + ROUTED M2 ( 30900 58100 ) ( 31000 * ) ;
    - e2 ( wire1 Y ) ( u_tile_0 cfg_valid )
      ( u_tile_4 cfg_valid ) + USE SIGNAL
      + ROUTED M6 ( 10000 56000 ) ( 50000 * )
      NEW M5 ( 10000 56000 ) ( * 55000 )
      NEW M5 ( 50000 56000 ) ( * 55000 )
      NEW M5 ( 31000 58100 ) ( * 56000 )
      NEW M5 ( 10000 56000 ) VIA56
      NEW M5 ( 50000 56000 ) VIA56
      NEW M5 ( 31000 56000 ) VIA56 ;
    - f1 ( u_tile_0_1 L ) ( u_tile_0 cfg_tile_id[0] ) + USE SIGNAL
      + ROUTED M5 ( 8000 56000 ) ( * 55000 )
      NEW M4 ( 8000 56000 ) ( 12000 * )
      NEW M4 ( 8000 56000 ) VIA45 ;
    - g1 ( u_vg0_near QN ) ( u_cfg_reg D ) + USE SIGNAL
      + ROUTED M3 ( 26000 20000 ) ( * 40000 )
      NEW M2 ( 26000 20000 ) ( 27000 * ) RECT ( -25 -25 25 25 ) ;
    - g2 ( u_misc QN ) ( u_cfg_reg CLK ) + USE SIGNAL
      + ROUTED M4 ( 8000 30000 ) ( 12000 * ) ;
    - h1 ( PIN lnk_0_valid ) ( u_tile_1 lnk_0_valid ) + USE SIGNAL
      + ROUTED M4 ( 0 15000 ) ( 5000 * ) ;
    - u_tile_0_mo_0_flit_30 ( u_tile_0 mo_0_flit[30] ) + USE SIGNAL ;
END NETS
END DESIGN
