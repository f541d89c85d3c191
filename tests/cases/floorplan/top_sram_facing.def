VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warbler_rqn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104000 194000 ) ;
ROW ROW_0 asap7sc7p5t 22032 10260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 22032 54000 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 22032 180090 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - u_tile_0 rqn_tile + FIXED ( 2000 152000 ) N ;
    - u_tile_1 rqn_tile + FIXED ( 2000 102000 ) N ;
    - u_tile_2 rqn_tile + FIXED ( 2000 52000 ) N ;
    - u_tile_3 rqn_tile + FIXED ( 2000 2000 ) N ;
    - u_tile_4 rqn_tile + FIXED ( 82000 152000 ) FN ;
    - u_tile_5 rqn_tile + FIXED ( 82000 102000 ) FN ;
    - u_tile_6 rqn_tile + FIXED ( 82000 52000 ) FN ;
    - u_tile_7 rqn_tile + FIXED ( 82000 2000 ) FN ;
    - u_vault_group_0.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 100000 ) N ;
    - u_vault_group_0.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 26000 140000 ) FN ;
    - u_vault_group_1.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 38000 100000 ) FN ;
    - u_vault_group_1.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 38000 140000 ) FN ;
    - u_vault_group_2.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 57640 100000 ) N ;
    - u_vault_group_2.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 57640 140000 ) N ;
    - u_vault_group_3.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 69640 100000 ) N ;
    - u_vault_group_3.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 69640 140000 ) N ;
    - u_vault_group_4.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 26000 60000 ) FN ;
    - u_vault_group_4.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 26000 20000 ) FN ;
    - u_vault_group_5.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 38000 60000 ) FN ;
    - u_vault_group_5.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 38000 20000 ) FN ;
    - u_vault_group_6.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 57640 60000 ) N ;
    - u_vault_group_6.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 57640 20000 ) N ;
    - u_vault_group_7.u_sram_high.u_macro fakeregfile_64x64 + FIXED ( 69640 60000 ) N ;
    - u_vault_group_7.u_sram_low.u_macro fakeregfile_64x64 + FIXED ( 69640 20000 ) N ;
    - u_vault_group_0.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 22032 54000 ) N ;
    - u_vault_group_1.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 23652 54000 ) N ;
    - u_vault_group_2.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 25272 54000 ) N ;
    - u_vault_group_3.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 26892 54000 ) N ;
    - u_vault_group_4.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 28512 54000 ) N ;
    - u_vault_group_5.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 30132 54000 ) N ;
    - u_vault_group_6.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 31752 54000 ) N ;
    - u_vault_group_7.release_valid SDFHx1_ASAP7_75t_R + PLACED ( 33372 54000 ) N ;
    - u_vault_group_0.output_valid SDFHx1_ASAP7_75t_R + PLACED ( 34992 54000 ) N ;
    - u_vault_group_1.output_valid SDFHx1_ASAP7_75t_R + PLACED ( 36612 54000 ) N ;
    - u_ahb_regs.hash_seed_0 SDFHx1_ASAP7_75t_R + PLACED ( 38232 54000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40032 180090 ) FS ;
END COMPONENTS
PINS 102 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26576 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27152 42 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27728 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28304 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28880 42 ) N ;
    - vg_4_valid + NET vg_4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29456 42 ) N ;
    - vg_7_flit[0] + NET vg_7_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30032 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30608 42 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31184 42 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31760 42 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32336 42 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32912 42 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33488 42 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34064 42 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34640 42 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35216 42 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35792 42 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36368 42 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36944 42 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37520 42 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38096 42 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 38672 42 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39248 42 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39824 42 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40400 42 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40976 42 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 41552 42 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42128 42 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42704 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 154000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 154400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 155000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 155400 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 156000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 156400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 157000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 157400 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 104000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 104400 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 105000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 105400 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 106000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 106400 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 107000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 107400 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 54400 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 55000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 55400 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 56000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 56400 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 57000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 57400 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4400 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5400 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6400 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7400 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 154000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 154400 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 155000 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 155400 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 156000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 156400 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 157000 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 157400 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 104000 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 104400 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 105000 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 105400 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 106000 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 106400 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 107000 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 107400 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 54000 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 54400 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 55000 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 55400 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 56000 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 56400 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 57000 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 57400 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 4000 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 4400 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 5000 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 5400 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 6000 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 6400 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 7000 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 7400 ) N ;
    - vg_0_valid + NET vg_0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 193958 ) N ;
    - vg_3_ready + NET vg_3_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70000 193958 ) N ;
    - pt_0_in_valid + NET pt_0_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 193958 ) N ;
    - pt_0_out_valid + NET pt_0_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - pt_1_in_data[0] + NET pt_1_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94000 193958 ) N ;
    - pt_1_out_data[0] + NET pt_1_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94000 42 ) N ;
    - lnk_0_valid + NET lnk_0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 170000 ) N ;
    - lnk_15_credit + NET lnk_15_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103958 20000 ) N ;
END PINS
NETS 103 ;
    - clk ( PIN clk ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_tile_4 clk ) ( u_tile_5 clk ) ( u_tile_6 clk ) ( u_tile_7 clk ) ( u_vault_group_0.release_valid CLK ) ( u_vault_group_1.release_valid CLK ) ( u_vault_group_2.release_valid CLK ) ( u_vault_group_3.release_valid CLK ) ( u_vault_group_4.release_valid CLK ) ( u_vault_group_5.release_valid CLK ) ( u_vault_group_6.release_valid CLK ) ( u_vault_group_7.release_valid CLK ) ( u_vault_group_0.output_valid CLK ) ( u_vault_group_1.output_valid CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_ahb_regs.hash_seed_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_vault_group_0.release_valid SE ) ( u_vault_group_1.release_valid SE ) ( u_vault_group_2.release_valid SE ) ( u_vault_group_3.release_valid SE ) ( u_vault_group_4.release_valid SE ) ( u_vault_group_5.release_valid SE ) ( u_vault_group_6.release_valid SE ) ( u_vault_group_7.release_valid SE ) ( u_vault_group_0.output_valid SE ) ( u_vault_group_1.output_valid SE ) ( u_ahb_regs.hash_seed_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_tile_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile_0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_tile_0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tile_0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_tile_0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tile_0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_tile_0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_tile_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_tile_1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_tile_1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_tile_1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_tile_1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( u_tile_1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_tile_1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( u_tile_1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_tile_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_tile_2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_tile_2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_tile_2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_tile_2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( u_tile_2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_tile_2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( u_tile_2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_tile_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_tile_3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_tile_3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_tile_3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_tile_3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_tile_3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_tile_3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_tile_3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_tile_4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( u_tile_4 scan_out[0] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_tile_4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( u_tile_4 scan_out[1] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_tile_4 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( u_tile_4 scan_out[2] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_tile_4 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( u_tile_4 scan_out[3] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_tile_5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[20] ( u_tile_5 scan_out[0] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_tile_5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[21] ( u_tile_5 scan_out[1] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_tile_5 scan_in[2] ) + USE SIGNAL ;
    - scan_out[22] ( u_tile_5 scan_out[2] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_tile_5 scan_in[3] ) + USE SIGNAL ;
    - scan_out[23] ( u_tile_5 scan_out[3] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_tile_6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( u_tile_6 scan_out[0] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_tile_6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( u_tile_6 scan_out[1] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_tile_6 scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( u_tile_6 scan_out[2] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_tile_6 scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( u_tile_6 scan_out[3] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_tile_7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[28] ( u_tile_7 scan_out[0] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_tile_7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[29] ( u_tile_7 scan_out[1] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_tile_7 scan_in[2] ) + USE SIGNAL ;
    - scan_out[30] ( u_tile_7 scan_out[2] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_tile_7 scan_in[3] ) + USE SIGNAL ;
    - scan_out[31] ( u_tile_7 scan_out[3] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_vault_group_0.release_valid SI ) + USE SIGNAL ;
    - scan_out[32] ( u_vault_group_0.release_valid QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_vault_group_1.release_valid SI ) + USE SIGNAL ;
    - scan_out[33] ( u_vault_group_1.release_valid QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_vault_group_2.release_valid SI ) + USE SIGNAL ;
    - scan_out[34] ( u_vault_group_2.release_valid QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_vault_group_3.release_valid SI ) + USE SIGNAL ;
    - scan_out[35] ( u_vault_group_3.release_valid QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_vault_group_4.release_valid SI ) + USE SIGNAL ;
    - scan_out[36] ( u_vault_group_4.release_valid QN ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - scan_in[37] ( PIN scan_in[37] ) ( u_vault_group_5.release_valid SI ) + USE SIGNAL ;
    - scan_out[37] ( u_vault_group_5.release_valid QN ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_vault_group_6.release_valid SI ) + USE SIGNAL ;
    - scan_out[38] ( u_vault_group_6.release_valid QN ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_vault_group_7.release_valid SI ) + USE SIGNAL ;
    - scan_out[39] ( u_vault_group_7.release_valid QN ) ( PIN scan_out[39] ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( u_vault_group_0.output_valid SI ) + USE SIGNAL ;
    - scan_out[40] ( u_vault_group_0.output_valid QN ) ( PIN scan_out[40] ) + USE SIGNAL ;
    - scan_in[41] ( PIN scan_in[41] ) ( u_vault_group_1.output_valid SI ) + USE SIGNAL ;
    - scan_out[41] ( u_vault_group_1.output_valid QN ) ( PIN scan_out[41] ) + USE SIGNAL ;
    - scan_in[42] ( PIN scan_in[42] ) ( u_ahb_regs.hash_seed_0 SI ) + USE SIGNAL ;
    - scan_out[42] ( u_ahb_regs.hash_seed_0 QN ) ( PIN scan_out[42] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - vg_4_valid ( PIN vg_4_valid ) + USE SIGNAL ;
    - vg_7_flit[0] ( PIN vg_7_flit[0] ) + USE SIGNAL ;
    - vg_0_valid ( PIN vg_0_valid ) + USE SIGNAL ;
    - vg_3_ready ( PIN vg_3_ready ) + USE SIGNAL ;
    - pt_0_in_valid ( PIN pt_0_in_valid ) + USE SIGNAL ;
    - pt_0_out_valid ( PIN pt_0_out_valid ) + USE SIGNAL ;
    - pt_1_in_data[0] ( PIN pt_1_in_data[0] ) + USE SIGNAL ;
    - pt_1_out_data[0] ( PIN pt_1_out_data[0] ) + USE SIGNAL ;
    - lnk_0_valid ( PIN lnk_0_valid ) + USE SIGNAL ;
    - lnk_15_credit ( PIN lnk_15_credit ) + USE SIGNAL ;
END NETS
END DESIGN
