set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set keepout_bottom [expr {double([[[lindex [$block getBlockages] 0] getBBox] yMin]) / $dbu}]

# Places the pins in list order from bottom to top, evenly over the span, each on the
# nearest track of the layer.
proc place_column {names layer_name x bottom top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridY]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set i 0
  foreach name $names {
    set y [expr {$bottom + ($i + 0.5) * $pitch}]
    set track [expr {$first + round(($y * $dbu - $first) / $step) * $step}]
    place_pin -pin_name $name -layer $layer_name -location [list $x [expr {double($track) / $dbu}]] \
      -force_to_die_boundary
    incr i
  }
}

# FEC input, west edge
# Bit 0 is southmost, with valid and ready between the two halves of the row.
set fec {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend fec "fec_data\[$bit\]"
}
lappend fec fec_valid fec_ready
for {set bit 256} {$bit < 512} {incr bit} {
  lappend fec "fec_data\[$bit\]"
}
place_column $fec $pin_edge_layer 0.0 $pin_corner_margin [expr {$die_height - $pin_corner_margin}]

# lanes, east edge below the keep-out
# Each lane takes a quarter of the edge below the keep-out, lane 0 southmost, with its clock in the
# middle of its 133 data, control and valid pins.
set lane_bottom $pin_corner_margin
set lane_span [expr {($keepout_bottom - $pin_corner_margin - $lane_bottom) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_pins {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend lane_pins "lane_data\[[expr {128 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend lane_pins "lane_ctl\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lane_pins "lane_valid\[$lane\]"
  set lane_pins [linsert $lane_pins 67 "lane_fclk\[$lane\]"]
  set bottom [expr {$lane_bottom + $lane * $lane_span}]
  place_column $lane_pins $pin_edge_layer $die_width $bottom [expr {$bottom + $lane_span}]
}

# south edge
# The test, configuration, clock and reset pins stand where the pin placer put them in
# release 1.0 (test pins west of the south macros, the rest east of them), read from a table
# made from that layout, so that every speed grade fits one chip floorplan.
set table [open [file join $flow_dir south_pins.txt]]
set placed 0
set moved 0
foreach line [split [read $table] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the south pin table is not a port"
  }
  foreach move $south_pin_moves {
    lassign $move from to shift
    if {$x >= $from && $x < $to} {
      set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
      set first [lindex $tracks 0]
      set step [expr {[lindex $tracks 1] - $first}]
      set track [expr {$first + round((($x + $shift) * $dbu - $first) / $step) * $step}]
      set x [expr {double($track) / $dbu}]
      incr moved
      break
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  incr placed
}
close $table
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
puts "pins: $placed south pins from the table, $moved of them moved"
