VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lenana_txf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 2160 ) N ;
    - u_gearbox.g_bank\[0\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 6000 6000 ) N ;
    - u_lanes.lane_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - _1234_ NAND2xp5_ASAP7_75t_L + PLACED ( 3500 2160 ) N ;
    - hold1001 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 2160 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4500 2160 ) N ;
    - clkbuf_leaf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5000 2160 ) N ;
    - spare_g000_inv_0 INVx1_ASAP7_75t_R + FIXED ( 5500 2160 ) N ;
    - eco_patch3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 2430 ) FS ;
END COMPONENTS
END DESIGN
