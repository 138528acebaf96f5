VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lenana_txf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 17000 2160 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 17000 2430 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 2430 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2538 2160 ) N ;
    - u_gearbox.g_bank\[0\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 6000 6000 ) N ;
    - u_lanes.lane_valid_reg\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_lanes.lane_valid_reg\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 3500 2160 ) N ;
    - u_lanes.g_lane\[0\].u_clock.u_inv INVx2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - hold_buffer_0 BUFx2_ASAP7_75t_SL
      + PLACED ( 4500 2160 ) N ;
    - u_fec_in.ready_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 2430 ) FS ;
    - u_fec_in.wr_valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 3500 2430 ) FS ;
    - u_fec_in._012_ AND2x2_ASAP7_75t_L + PLACED ( 4000 2430 ) FS ;
    - u_fec_in._013_ NAND2xp5_ASAP7_75t_L + PLACED ( 4500 2430 ) FS ;
    - leakage_0 INVx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - leakage_1 INVx1_ASAP7_75t_R + PLACED ( 5000 2430 ) FS ;
END COMPONENTS
END DESIGN
