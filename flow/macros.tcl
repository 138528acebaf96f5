set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no instance of $master_name"
  }
  return $names
}

proc macro_size {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every macro has its pins on the west edge in R0, so MY turns them to the east.

# gearbox banks
# Bank 2p faces west to the input registers and bank 2p+1 faces east to the row window.
# Pair p is centred on its quarter of the height, like the bits it holds.
set banks {}
foreach name [instances_of fakeregfile_64x64] {
  if {![string match u_gearbox.* $name]} {
    continue
  }
  if {![regexp {bank\D*(\d+)} $name -> index]} {
    error "no bank index in $name"
  }
  lappend banks [list $index $name]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 gearbox banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set pair_pitch [expr {($core_top - $core_bottom) / 4.0}]
set bank_x [expr {$core_left + $gearbox_west_channel}]
foreach {even odd} $banks {
  set pair [expr {[lindex $even 0] / 2}]
  set y [expr {$core_bottom + ($pair + 0.5) * $pair_pitch - $bank_height / 2.0}]
  place_macro -macro_name [lindex $even 1] -location [list $bank_x $y] -orientation R0
  place_macro -macro_name [lindex $odd 1] -location [list [expr {$bank_x + $bank_width}] $y] -orientation MY
}

# training memories
# Slots 0 to 63 sit at the centre of the south edge and 64 to 127 at the centre of the
# north edge. One macro per half faces east to the crossbar. A level with the halves on four
# register-file banks each (training_bank_gap set) places each half as two back-to-back pairs,
# one above the other, with banks 0 and 1 on the edge and every bank facing out of its pair.
proc training_half {name} {
  if {[regexp {south} $name]} {
    return 0
  } elseif {[regexp {north} $name]} {
    return 1
  } elseif {[regexp {(\d+)} $name -> key]} {
    return $key
  }
  error "cannot tell the half of $name"
}
# place_macro rounds a macro up onto the M4 track pitch of its pins, so the north one is
# rounded down first to stay inside the core.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
if {$training_bank_gap eq ""} {
  set training {}
  foreach name [instances_of fakeram7_64x256] {
    lappend training [list [training_half $name] $name]
  }
  lassign [lsort -integer -index 0 $training] south north
  lassign [macro_size [lindex $south 1]] training_width training_height
  set training_x [expr {($core_left + $core_right - $training_width) / 2.0}]
  set north_y [expr {floor(($core_top - $training_height) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [lindex $south 1] -location [list $training_x $core_bottom] -orientation MY
  place_macro -macro_name [lindex $north 1] -location [list $training_x $north_y] -orientation MY
} else {
  set training {}
  foreach name [instances_of fakeregfile_64x64] {
    if {![string match u_training.* $name]} {
      continue
    }
    if {![regexp {bank\D*(\d+)} $name -> index]} {
      error "no bank index in $name"
    }
    lappend training [list [training_half $name] $index $name]
  }
  if {[llength $training] != 8} {
    error "expected 8 training banks, found [llength $training]"
  }
  lassign [macro_size [lindex $training 0 2]] bank_width bank_height
  set training_width [expr {2.0 * $bank_width}]
  set training_x [expr {($core_left + $core_right - $training_width) / 2.0}]
  set north_y [expr {floor(($core_top - $bank_height) / $m4_pitch) * $m4_pitch}]
  set north_inner_y [expr {floor(($north_y - $training_bank_gap - $bank_height) / $m4_pitch) * $m4_pitch}]
  foreach bank $training {
    lassign $bank half index name
    set x [expr {$training_x + ($index % 2) * $bank_width}]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    if {$half == 0} {
      set y [expr {$core_bottom + ($index / 2) * ($bank_height + $training_bank_gap)}]
    } elseif {$index < 2} {
      set y $north_y
    } else {
      set y $north_inner_y
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# schedule and pilot tables
# They stand in one column east of the south training memory, behind a channel for its pins,
# with the schedule on the south edge under the pilot table and a gap of two rows between them.
# A pilot table of two halves on one address stands as a back-to-back pair.
lassign [instances_of $schedule_master] schedule
lassign [macro_size $schedule] schedule_width schedule_height
set table_x [expr {$training_x + $training_width + $table_channel}]
set pilot_y [expr {$core_bottom + $schedule_height + $table_gap}]
place_macro -macro_name $schedule -location [list $table_x $core_bottom] -orientation MY
set pilot [lsort [instances_of $pilot_master]]
if {[llength $pilot] == 1} {
  place_macro -macro_name [lindex $pilot 0] -location [list $table_x $pilot_y] -orientation MY
} else {
  lassign $pilot west east
  lassign [macro_size $west] pilot_width
  place_macro -macro_name $west -location [list $table_x $pilot_y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$table_x + $pilot_width}] $pilot_y] -orientation MY
}
