VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - u_core.state_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_core.u_clock_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - _000101_ INVx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_core.u_sram.u_macro fakeregfile_64x64 + FIXED ( 8000 8000 ) N ;
    - remap17 AND2x2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - link_repeater18 BUFx4f_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - link_root19 BUFx12f_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - wire20 BUFx8_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - hold_floor30 BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - hold21 BUFx2_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - sram_clock22 BUFx16f_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - clone_1_u_core_u_clock_gate_u_icg ICGx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - clkgate_enable23 BUFx2_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - useful_skew24 BUFx2_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - input25 BUFx3_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
    - load_slew26 BUFx4_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - max_length27 BUFx4_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - rebuffer28 INVx3_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
    - _000102__1 TIELOx1_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
    - TAP_TAPCELL_ROW_0_4 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + FIXED ( 500 1080 ) N ;
    - FILLER_0_12 DECAPx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
