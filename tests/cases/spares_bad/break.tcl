# Faults for the spare report's own test: an input off its tie, an output put to use, a
# spare moved into the PLL keep-out, one left free for repair, and a revision bit's
# opposite cell taken away

set block [ord::get_db_block]
set spare [$block findInst spare_g000_nand2_1]
set other [$block findInst spare_g001_nor2_3]
set moved [$block findInst spare_g002_xor2_12]
if {$spare eq "NULL" || $other eq "NULL" || $moved eq "NULL"} {
  error "spares_bad: the spares to break are missing"
}

# A kept cell's pins cannot be changed, so each is freed first and the others kept again.
$spare setDoNotTouch 0
set tie_net [$block findNet spare_g000_low]
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
$tie_net setDoNotTouch 1
$other setDoNotTouch 0
[$other findITerm Y] connect [odb::dbNet_create $block spares_bad_used]
$other setDoNotTouch 1

set blockage [lindex [$block getBlockages] 0]
set box [$blockage getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]

set alternate [$block findInst revision_alt_3]
$alternate setDoNotTouch 0
odb::dbInst_destroy $alternate
