VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lenana_txf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 188460 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2710 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 160000 N DO 2710 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 186030 N DO 2285 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_gearbox.g_bank\[0\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 18360 11184 ) N ;
    - u_gearbox.g_bank\[1\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 26720 11184 ) N ;
    - u_gearbox.g_bank\[2\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 18360 57216 ) N ;
    - u_gearbox.g_bank\[3\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 26720 57216 ) FN ;
    - u_gearbox.g_bank\[4\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 18360 103248 ) N ;
    - u_gearbox.g_bank\[5\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 26720 103248 ) FN ;
    - u_gearbox.g_bank\[6\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 18360 149328 ) N ;
    - u_gearbox.g_bank\[7\].u_bank.u_ram fakeregfile_64x64 + FIXED ( 26720 149328 ) FN ;
    - u_pilot.u_sram.u_ram fakeram_256x64 + FIXED ( 103955 2160 ) FN ;
    - u_sequencer.u_fetch.u_sram.u_ram fakeram7_128x64 + FIXED ( 103955 44160 ) FN ;
    - u_training.u_south.u_ram fakeram7_64x256 + FIXED ( 58705 2160 ) FN ;
    - u_training.u_north.u_ram fakeram7_64x256 + FIXED ( 58705 139488 ) FN ;
    - u_lanes.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 20000 ) N ;
    - u_lanes.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 140000 30000 ) N ;
    - u_crossbar.inv_0 INVx1_ASAP7_75t_L + PLACED ( 140000 170000 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 125550 141345 ) ( 150660 188460 ) ;
END BLOCKAGES
END DESIGN
