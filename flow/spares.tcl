# Spare cells and the revision field's opposite tie cells, sourced after the first global
# placement, once the scan chains are stitched, so that no spare joins a chain

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc inst_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc box_of {boxes} {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# areas kept free
# The PLL keep-out is the placement blockage of the floorplan, each macro keeps a halo
# for its pins' hold buffers, and each lane's launch registers and pin drivers keep
# their strip, since their 133 paths must stay alike.
source [file join $flow_dir spare_zones.tcl]
set kept_out {}
foreach blockage [$block getBlockages] {
  lappend kept_out [list keep-out [inst_box $blockage]]
}
if {[llength $kept_out] == 0} {
  error "spares: no placement blockage for the PLL keep-out"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept_out [list [$inst getName] [macro_kept_box $inst $spare_macro_halo $spare_macro_side_halo]]
  }
}
set lane_strips {}
foreach lane {0 1 2 3} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * $lane + 128} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend names "lane_ctl\[$bit\]"
  }
  set boxes {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "spares: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      lappend boxes [inst_box $driver]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal]} {
              lappend boxes [inst_box [$source getInst]]
            }
          }
        }
      }
    }
  }
  set inverter [$block findInst "u_lanes.g_lane\\\[$lane\\\].u_clock.u_inv"]
  if {$inverter eq "NULL"} {
    error "spares: no clock inverter for lane $lane"
  }
  lappend boxes [inst_box $inverter]
  set strip [grow [box_of $boxes] $spare_strip_margin]
  lappend lane_strips $strip
  lappend kept_out [list "lane $lane strip" $strip]
  puts [format "spares: lane %d strip %.2f %.2f %.2f %.2f from %d cells" $lane {*}$strip [llength $boxes]]
}

# logic area
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr logic_cells
}

# group sites
# A plain grid over the core, and a second grid offset by half a pitch where the control
# units (AXI slave and registers, sequencer, slot selector) are dense, since most metal
# fixes land there. Each lane strip gets a group beside its west edge.
set group_width 0.0
foreach cell $spare_group_cells {
  set group_width [expr {$group_width + double([[master_of ${cell}$spare_flavor] getWidth]) / $dbu}]
}
set group_width [expr {$group_width + double([[master_of $spare_tie_cell] getWidth]) / $dbu}]
set group_length [expr {ceil($group_width / 2.0 / $site_width + 2) * $site_width}]
proc group_box {x y} {
  upvar #0 group_length length row_height height
  return [list [expr {$x - $length / 2.0}] [expr {$y - $height}] [expr {$x + $length / 2.0}] [expr {$y + $height}]]
}
proc group_fits {x y} {
  upvar #0 core_box core kept_out kept spare_group_clearance clearance
  set box [grow [group_box $x $y] $clearance]
  lassign $core c1 c2 c3 c4
  lassign $box x1 y1 x2 y2
  if {$x1 < $c1 || $y1 < $c2 || $x2 > $c3 || $y2 > $c4} {
    return 0
  }
  foreach zone $kept {
    if {[overlaps $box [lindex $zone 1]]} {
      return 0
    }
  }
  return 1
}

# A site that falls on a kept area moves to the nearest free point within a third of the
# pitch, so that the narrow channels beside the macros still get groups.
proc free_site {x y} {
  upvar #0 spare_pitch pitch
  set step 1.08
  set reach [expr {int($pitch / 3.0 / $step)}]
  set best {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set u [expr {$x + $i * $step}]
      set v [expr {$y + $j * $step}]
      set distance [expr {hypot($u - $x, $v - $y)}]
      if {([llength $best] == 0 || $distance < [lindex $best 2]) && [group_fits $u $v]} {
        set best [list $u $v $distance]
      }
    }
  }
  return [lrange $best 0 1]
}

lassign $core_box core_x1 core_y1 core_x2 core_y2
set sites {}
for {set x [expr {$core_x1 + $spare_pitch / 2.0}]} {$x < $core_x2} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y1 + $spare_pitch / 2.0}]} {$y < $core_y2} {set y [expr {$y + $spare_pitch}]} {
    set point [free_site $x $y]
    if {[llength $point]} {
      lappend sites [list {*}$point grid]
    }
  }
}

set control_points {}
foreach inst [$block getInsts] {
  if {[regexp "^([join $spare_control_units |])\\." [$inst getName]]} {
    lappend control_points [lrange [inst_box $inst] 0 1]
  }
}
set radius [expr {$spare_pitch / 2.0}]
for {set x $core_x1} {$x < $core_x2} {set x [expr {$x + $spare_pitch}]} {
  for {set y $core_y1} {$y < $core_y2} {set y [expr {$y + $spare_pitch}]} {
    set count 0
    foreach point $control_points {
      if {abs([lindex $point 0] - $x) < $radius && abs([lindex $point 1] - $y) < $radius} {
        incr count
      }
    }
    if {$count < $spare_control_density} {
      continue
    }
    set point [free_site $x $y]
    if {[llength $point]} {
      lappend sites [list {*}$point control]
    }
  }
}

foreach strip $lane_strips {
  lassign $strip x1 y1 x2 y2
  set x [expr {$x1 - $spare_group_clearance - $group_length / 2.0 - 0.01}]
  set y [expr {($y1 + $y2) / 2.0}]
  if {![group_fits $x $y]} {
    error [format "spares: no room for a group west of the lane strip at %.2f %.2f" $x1 $y1]
  }
  lappend sites [list $x $y lane]
}

# spare groups
# Every input of a group hangs on one tie cell and every output is left open. The flops'
# clock pins join core_clk, so that the tree builder gives them a leaf and a fix that
# uses one finds its clock already balanced. A register without a clock would also be
# an unclocked endpoint in every mode.
set spare_clock [$block findNet $spare_clock_net]
if {$spare_clock eq "NULL"} {
  error "spares: no net $spare_clock_net"
}
set spare_flops {}
set spare_area 0.0
set spare_count 0
set spare_names {}
set group 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  lassign $site x y kind
  set prefix [format "spare_g%03d" $group]
  set net [odb::dbNet_create $block ${prefix}_low]
  set cells [concat [list $spare_tie_cell] [lmap cell $spare_group_cells {string cat $cell $spare_flavor}]]
  set row_x [list [expr {$x - $group_length / 2.0}] [expr {$x - $group_length / 2.0}]]
  set index 0
  foreach cell $cells {
    set master [master_of $cell]
    if {$index == 0} {
      set name ${prefix}_tie
    } else {
      set name ${prefix}_[string tolower [regsub {x[0-9p]+_ASAP7.*$} $cell {}]]_$index
    }
    set inst [odb::dbInst_create $block $master $name]
    set row [expr {[lindex $row_x 0] <= [lindex $row_x 1] ? 0 : 1}]
    set cell_x [lindex $row_x $row]
    set cell_y [expr {$y - $row_height + $row * $row_height}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {$cell_x + double([$master getWidth]) / $dbu}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        [$inst findITerm [$mterm getName]] connect $spare_clock
        lappend spare_flops $name
      } elseif {$index == 0 || [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$index > 0} {
      incr spare_count
    }
    lappend spare_names $name
    incr index
  }
  lappend spare_groups [list $prefix $x $y $kind]
  incr group
}

set share [expr {$spare_area / $logic_area}]
puts [format "spares: %d groups (%d grid, %d control, %d lane), %d spare cells and %d tie cells, %.1f um2, %.2f%% of %d logic cells' %.1f um2" \
  $group [llength [lsearch -all -index 2 $sites grid]] [llength [lsearch -all -index 2 $sites control]] \
  [llength [lsearch -all -index 2 $sites lane]] $spare_count $group $spare_area [expr {100.0 * $share}] \
  $logic_cells $logic_area]
lassign $spare_area_share share_low share_high
if {$share < $share_low || $share > $share_high} {
  error [format "spares: %.2f%% of the logic area, outside %.1f%% to %.1f%%" [expr {100.0 * $share}] \
    [expr {100.0 * $share_low}] [expr {100.0 * $share_high}]]
}

# revision field
# Each bit's tie cell gets the opposite tie cell beside it, output open, so that moving
# one net on metal flips the bit.
set revision_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_csr\.g_revision\\?\[([0-7])\\?\]\.u_bit\.g_(low|high)\.u_tie$} [$inst getName] -> bit level]} {
    continue
  }
  set opposite [expr {$level eq "low" ? $revision_tie_high : $revision_tie_low}]
  set expected [expr {$level eq "low" ? $revision_tie_low : $revision_tie_high}]
  if {[[$inst getMaster] getName] ne $expected} {
    error "spares: [$inst getName] is a [[$inst getMaster] getName], not a $expected"
  }
  set alternate [odb::dbInst_create $block [master_of $opposite] revision_alt_$bit]
  lassign [$inst getLocation] tie_x tie_y
  $alternate setLocation [expr {$tie_x + [[$inst getMaster] getWidth]}] $tie_y
  $alternate setPlacementStatus PLACED
  lappend revision_cells [$inst getName] revision_alt_$bit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend revision_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $revision_cells] != 16} {
  error "spares: [expr {[llength $revision_cells] / 2}] revision tie cells, not 8"
}
puts "spares: 8 revision tie cells with their opposite cells"

# kept from repair
# Repair, the tree and the ECO passes neither resize, buffer, reuse nor remove these, and
# the placement stage fixes them once they are legalized. The tree builder must move the
# flops' clock pins onto its leaves, which a kept cell refuses (ODB-0370), so the flops
# are kept from the tree stage on, once the tree is built.
set spare_fixed_cells [concat $spare_names $revision_cells]
foreach name $spare_fixed_cells {
  if {$name ni $spare_flops} {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach name [concat [lmap group $spare_groups {string cat [lindex $group 0] _low}] [lsort -unique $revision_nets]] {
  [$block findNet $name] setDoNotTouch 1
}
