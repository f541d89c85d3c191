VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rqn_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 4320 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 270 1350 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 270 1620 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 270 1890 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 270 2160 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 270 2430 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 270 2700 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 270 2970 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 270 3240 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 270 3510 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 270 3780 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_stage1.valid_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - u_stage1.valid_1 SDFHx1_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
    - u_mid_switch.grant_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - u_mid_switch.grant_1 SDFHx1_ASAP7_75t_R + PLACED ( 270 1080 ) FS ;
    - u_ingress.count_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 1350 ) N ;
    - u_ingress.count_1 SDFHx1_ASAP7_75t_R + PLACED ( 270 1620 ) FS ;
    - u_passthru.data_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 2430 ) N ;
    - u_passthru.valid SDFHx1_ASAP7_75t_R + PLACED ( 270 2700 ) FS ;
    - _01_ INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 1350 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 2430 ) N ;
END COMPONENTS
PINS 23 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 2118 2160 ) N ;
    - xo_1_valid + NET xo_1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 2118 3000 ) N ;
    - mi_1_valid + NET mi_1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 2125 3200 ) N ;
    - mo_0_valid + NET mo_0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 2118 1000 ) N ;
    - rc_0[0] + NET rc_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 2125 1200 ) N ;
    - lnk_0_valid + NET lnk_0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3400 ) N ;
    - lnk_0_credit + NET lnk_0_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 396 4278 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 396 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 588 4278 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 588 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 780 4278 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 780 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 972 4278 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 972 42 ) N ;
    - pt_in_valid + NET pt_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1164 4278 ) N ;
    - pt_out_valid + NET pt_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1164 42 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1356 4278 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1356 42 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1548 4278 ) N ;
    - rst_sync_n + NET rst_sync_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1740 4278 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1932 4278 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1740 42 ) N ;
END PINS
NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( u_stage1.valid_0 CLK ) ( u_stage1.valid_1 CLK ) ( u_mid_switch.grant_0 CLK ) ( u_mid_switch.grant_1 CLK ) ( u_ingress.count_0 CLK ) ( u_ingress.count_1 CLK ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_passthru.data_0 CLK ) ( u_passthru.valid CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_stage1.valid_0 SE ) ( u_stage1.valid_1 SE ) ( u_mid_switch.grant_0 SE ) ( u_mid_switch.grant_1 SE ) ( u_ingress.count_0 SE ) ( u_ingress.count_1 SE ) ( u_passthru.data_0 SE ) ( u_passthru.valid SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_stage1.valid_0 SI ) + USE SIGNAL ;
    - valid_0_n ( u_stage1.valid_0 QN ) ( u_stage1.valid_1 D ) ( u_stage1.valid_1 SI ) + USE SIGNAL ;
    - valid_1_n ( u_stage1.valid_1 QN ) ( PIN xo_1_valid ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_mid_switch.grant_0 SI ) + USE SIGNAL ;
    - grant_0_n ( u_mid_switch.grant_0 QN ) ( u_mid_switch.grant_1 D ) + USE SIGNAL ;
    - grant_1_n ( u_mid_switch.grant_1 QN ) ( PIN mo_0_valid ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_ingress.count_0 SI ) + USE SIGNAL ;
    - count_0_n ( u_ingress.count_0 QN ) ( u_ingress.count_1 D ) ( u_ingress.count_1 SI ) + USE SIGNAL ;
    - count_1_n ( u_ingress.count_1 QN ) ( _01_ A ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_passthru.data_0 SI ) + USE SIGNAL ;
    - data_0_n ( u_passthru.data_0 QN ) ( u_passthru.valid SI ) ( PIN pt_out_data[0] ) + USE SIGNAL ;
    - pass_valid_n ( u_passthru.valid QN ) ( PIN pt_out_valid ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - lnk_0_valid ( PIN lnk_0_valid ) ( u_stage1.valid_0 D ) + USE SIGNAL ;
    - lnk_0_credit ( _01_ Y ) ( PIN lnk_0_credit ) + USE SIGNAL ;
    - mi_1_valid ( PIN mi_1_valid ) ( u_mid_switch.grant_0 D ) + USE SIGNAL ;
    - rc_0[0] ( PIN rc_0[0] ) ( u_ingress.count_0 D ) + USE SIGNAL ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ( u_passthru.data_0 D ) + USE SIGNAL ;
    - pt_in_valid ( PIN pt_in_valid ) ( u_passthru.valid D ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) + USE SIGNAL ;
    - rst_sync_n ( PIN rst_sync_n ) + USE SIGNAL ;
END NETS
END DESIGN
