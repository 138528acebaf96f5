# Layout settings of the register-file derivative, lenana_txf_regfile, over flow/settings.tcl

# kit
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}

# floorplan
# Outline from the netlist's 5,687.2 um2 of cells and 4,728.4 um2 of macros at the speed grades'
# 46% starting utilization, 1.25 times as tall as wide.
set frozen_die {141.156 176.580}

# macros
# Each training half is two back-to-back pairs of banks, one above the other, with four rows
# between the pairs. The channel east of them serves the east pins of banks 1 and 3 and, above
# the schedule, the west pins of the pilot table's west half.
set training_bank_gap 2.16
set schedule_master fakeregfile_128x64
set pilot_master fakeram7_256x32
set table_channel 16.0

# pins
# The south pins keep their places against what stands beside them, as in the compact derivative:
# those west of the south training banks move by half the width lost (9.072 um), those east of the
# tables by all of it.
set south_pin_moves {{30.0 60.0 -4.536} {100.0 151.0 -9.072}}

# clock tree
# At most four SRAM gates on one tree net, as the compact derivative needed.
set macro_gate_feed_limit 4
