# Layout settings of the compact derivative, lenana_txf_compact, over flow/settings.tcl

# floorplan
# Outline from the frozen netlist's 5,681.1 um2 of cells and 6,048.2 um2 of macros at 56.5%
# starting utilization, 1.25 times as tall as wide, under the derivative's 23,000 um2. The macro
# places follow from it by the speed grades' rules: the gearbox pairs on the quarters of the
# height, the training SRAMs centred on the south and north edges, the tables east of the south one.
set start_utilization 0.565
set frozen_die {135.324 169.020}

# pins
# The south pins keep their order and their places against what stands beside them: the test
# pins west of the gearbox banks stay, the scan pins west of the south training SRAM move with it
# by half the width lost (14.904 um), and the configuration, clock and reset pins east of the
# tables keep their distance from the east edge. Lane and FEC pins spread over their edges as in
# the speed grades, which gives the lanes a pitch of 0.225 um.
set south_pin_moves {{30.0 60.0 -7.452} {100.0 151.0 -14.904}}

# clock tree
# Twelve SRAM gates of the gearbox banks 2 to 7 shared one feed net over 83 um of the height,
# whose BUFx12f gave 68.6 ps of clock transition at the gates at TT after routing, against our
# limit of 54 ps, and the fec_ready register behind the same net came 47 ps after the port
# registers' mean at SS, over the sign-off's bound of 44.4 ps. A BUFx24 in its place still gave
# 60.1 ps, so each bank pair's four gates get a driver of their own.
set macro_gate_feed_limit 4
