# Spare-cell report and checks of a finished layout: every spare and tie cell with its place
# and group, their area, leakage and reach, and the revision field's tie cells
# Run by make spare-report with RESULTS_DIR, SPARE_REPORT and LEVEL set; SPARE_HOOK, when set,
# is sourced after the database is read.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $flow_dir spare_zones.tcl]
set report_path $::env(SPARE_REPORT)
# The chains are stitched at placement, so a later metal change reads the base's list.
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set scan_chain_list $::env(SCAN_CHAIN_LIST)
}
set level $::env(LEVEL)
set database [file join $results_dir final $design.odb]
if {[info exists ::env(SPARE_DATABASE)]} {
  set database $::env(SPARE_DATABASE)
}

# TT views, as the sign-off command reads power
set tt_libs [lmap lib $lib_files {string map {_SS_ _TT_} $lib}]
foreach lib $tt_libs {
  if {![file exists $lib]} {
    error "spare report: no TT view $lib"
  }
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
if {[info exists ::env(SPARE_HOOK)]} {
  source $::env(SPARE_HOOK)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}
proc problem {text} {
  global problems
  lappend problems $text
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc center {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}
proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# spares that a metal change used, from its plan (output, spare, ...)
set used [dict create]
if {[info exists ::env(SPARE_USED)]} {
  set plan [open $::env(SPARE_USED)]
  foreach line [split [read $plan] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 7 && [string index $line 0] ne "#" && [lindex $fields 0] ne "output"} {
      dict set used [lindex $fields 1] [lindex $fields 0]
    }
  }
  close $plan
  if {[dict size $used] == 0} {
    problem "the plan $::env(SPARE_USED) lists no spare"
  }
}

# cells by kind
set fill_masters $fill_cells
set groups [dict create]
set spares {}
set kinds [dict create logic {0 0.0} spare {0 0.0} tie {0 0.0} tap {0 0.0} fill {0 0.0} decap {0 0.0} macro {0 0.0}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$master_name eq $tap_master} {
    set kind tap
  } elseif {[string match DECAP* $master_name]} {
    set kind decap
  } elseif {[string match FILLER* $master_name]} {
    set kind fill
  } elseif {[regexp {^(spare_g[0-9]+)_(.+)$} $name -> group role]} {
    set kind [expr {$role eq "tie" ? "tie" : "spare"}]
    dict lappend groups $group $inst
    lappend spares $inst
  } else {
    set kind logic
  }
  lassign [dict get $kinds $kind] count total
  dict set kinds $kind [list [incr count] [expr {$total + [area $master]}]]
}

# groups
# A group is its tie cell and the spares on the tie's net. Every spare input hangs on that net,
# every output is open, and every cell is kept from repair and fixed in place. A spare that a metal
# change used has every input on a net and its output driving one.
set expected_cells [llength $spare_group_cells]
set clocked_flops 0
set group_rows {}
set cell_rows {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set tie [$block findInst ${group}_tie]
  if {$tie eq "NULL"} {
    problem "$group has no tie cell"
    continue
  }
  set tie_net [$block findNet ${group}_low]
  if {$tie_net eq "NULL"} {
    problem "$group has no tie net ${group}_low"
    continue
  }
  if {[llength $members] != $expected_cells + 1} {
    problem "$group has [expr {[llength $members] - 1}] spares, not $expected_cells"
  }
  set boxes {}
  foreach inst $members {
    set name [$inst getName]
    if {![$inst isDoNotTouch]} {
      problem "$name is not kept from repair"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      problem "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getSigType] eq "CLOCK"} {
        set clocks [get_property [get_pins $name/$pin_name] clocks]
        if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $spare_clock_net] < 0} {
          problem "$name/$pin_name is not clocked by $spare_clock_net"
        }
        incr clocked_flops
      } elseif {[dict exists $used $name]} {
        if {$net eq "NULL"} {
          problem "$name/$pin_name is open, though the spare is used"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
          problem "$name/$pin_name drives nothing, though the spare is used"
        }
      } elseif {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne "${group}_low")} {
        problem "$name/$pin_name is not on ${group}_low"
      }
      if {[$iterm isOutputSignal] && $inst ne $tie && $net ne "NULL" && ![dict exists $used $name]} {
        problem "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
    lappend boxes [inst_box $inst]
  }
  foreach iterm [$tie_net getITerms] {
    if {[lsearch -exact $members [$iterm getInst]] < 0} {
      problem "${group}_low reaches [[$iterm getInst] getName], outside the group"
    }
  }
  set x 0.0
  set y 0.0
  foreach box $boxes {
    lassign [center $box] u v
    set x [expr {$x + $u / [llength $boxes]}]
    set y [expr {$y + $v / [llength $boxes]}]
  }
  lappend group_rows [list $group $x $y [llength $members]]
  foreach inst $members {
    lassign [$inst getLocation] u v
    set use [expr {[dict exists $used [$inst getName]] ? "used: [dict get $used [$inst getName]]" : ""}]
    lappend cell_rows [list [$inst getName] [[$inst getMaster] getName] [microns $u] [microns $v] $group $use]
  }
}
if {[dict size $groups] == 0} {
  problem "no spare groups in the layout"
}

# scan chains
# Spare flops stay out of the chains, which were stitched before the spares went in.
if {![file exists $scan_chain_list]} {
  problem "no scan chain list at $scan_chain_list"
} else {
  set chain_file [open $scan_chain_list]
  set chain_text [read $chain_file]
  close $chain_file
  set chained [regexp -all -inline {spare_g[0-9]+_\S+} $chain_text]
  if {[llength $chained]} {
    problem "[llength $chained] spares are in scan chains, such as [lindex $chained 0]"
  }
}

# kept areas
# The PLL keep-out, each macro with its halo, and each lane's launch registers and pin
# drivers with their clock buffers.
set kept {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend kept [list keep-out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept [list [$inst getName] [macro_kept_box $inst $spare_macro_halo $spare_macro_side_halo]]
  }
}
foreach lane {0 1 2 3} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match "lane${lane}_clock_buf*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach sink [[$iterm getNet] getITerms] {
            lappend boxes [inst_box [$sink getInst]]
          }
        }
      }
      lappend boxes [inst_box $inst]
    }
  }
  if {[llength $boxes] == 0} {
    problem "no clock buffer of lane $lane"
    continue
  }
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
  lappend kept [list "lane $lane strip" [list $x1 $y1 $x2 $y2]]
}
foreach inst $spares {
  foreach zone $kept {
    if {[overlaps [inst_box $inst] [lindex $zone 1]]} {
      problem "[$inst getName] lies in [lindex $zone 0]"
    }
  }
}

# reach
# The distance from each logic cell's centre to the nearest group centre.
set worst_reach 0.0
set worst_cell ""
set lane_reach [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(spare_g|revision_alt_)} $name] || [$master getName] eq $tap_master ||
      [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  lassign [center [inst_box $inst]] x y
  set nearest Inf
  foreach row $group_rows {
    set nearest [expr {min($nearest, hypot($x - [lindex $row 1], $y - [lindex $row 2]))}]
  }
  if {$nearest > $worst_reach} {
    set worst_reach $nearest
    set worst_cell $name
  }
  if {[regexp {^lane([0-3])_clock_buf} $name -> lane]} {
    dict set lane_reach $lane [expr {max([expr {[dict exists $lane_reach $lane] ? [dict get $lane_reach $lane] : 0.0}], $nearest)}]
  }
}

# revision field
set revision_rows {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie NULL
  foreach level_name {low high} {
    set found [$block findInst "u_csr.g_revision\\\[$bit\\\].u_bit.g_$level_name.u_tie"]
    if {$found eq "NULL"} {
      set found [$block findInst "u_csr.g_revision\[$bit\].u_bit.g_$level_name.u_tie"]
    }
    if {$found ne "NULL"} {
      set tie $found
      set value [expr {$level_name eq "high"}]
    }
  }
  set alternate [$block findInst revision_alt_$bit]
  if {$tie eq "NULL" || $alternate eq "NULL"} {
    problem "revision bit $bit lacks its tie cell or its opposite cell"
    continue
  }
  set expected [expr {$value ? $revision_tie_low : $revision_tie_high}]
  if {[[$alternate getMaster] getName] ne $expected} {
    problem "revision_alt_$bit is a [[$alternate getMaster] getName], not a $expected"
  }
  foreach inst [list $tie $alternate] {
    if {![$inst isDoNotTouch]} {
      problem "[$inst getName] is not kept from repair"
    }
  }
  # A metal revision moves a bit's net from its tie cell to the opposite cell, so exactly one of
  # the two drives the read logic, and the bit reads that cell's level.
  set drivers {}
  foreach inst [list $tie $alternate] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend drivers $inst $iterm
      }
    }
  }
  if {[llength $drivers] != 2} {
    problem "revision bit $bit is driven by [expr {[llength $drivers] / 2}] of its two tie cells, not one"
    continue
  }
  lassign $drivers driver driver_pin
  if {$driver eq $alternate} {
    set value [expr {1 - $value}]
  }
  set loads {}
  set load_reach 0.0
  lassign [center [inst_box $driver]] tie_x tie_y
  foreach load [[$driver_pin getNet] getITerms] {
    if {[$load getInst] ne $driver} {
      lappend loads [[$load getInst] getName]
      lassign [center [inst_box [$load getInst]]] load_x load_y
      set load_reach [expr {max($load_reach, hypot($load_x - $tie_x, $load_y - $tie_y))}]
    }
  }
  foreach load $loads {
    if {![string match u_csr.* $load]} {
      problem "revision bit $bit reaches $load, outside the register file"
    }
  }
  lassign [center [inst_box $tie]] x1 y1
  lassign [center [inst_box $alternate]] x2 y2
  set distance [expr {hypot($x2 - $x1, $y2 - $y1)}]
  if {$distance > $revision_alt_reach} {
    problem [format "revision_alt_%d stands %.2f um from its tie cell, over %.2f" $bit $distance $revision_alt_reach]
  }
  lappend revision_rows [list $bit $value [$tie getName] revision_alt_$bit [[$alternate getMaster] getName] $distance \
    [join $loads ,] $load_reach]
}

# leakage and power of the spares and their ties, at TT with the block's activity defaults
set spare_cells [lmap inst $spares {get_cells [$inst getName]}]
with_output_to_variable power_text {
  report_power -instances $spare_cells
}
set spare_power {0.0 0.0 0.0 0.0}
set power_rows 0
foreach line [split $power_text \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_g\S+)$} $line -> internal switching leakage total name]} {
    set spare_power [lmap sum $spare_power value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
    incr power_rows
  }
}
if {$power_rows != [llength $spares]} {
  problem "power read for $power_rows of [llength $spares] spare and tie cells"
}

# size
lassign [dict get $kinds logic] logic_count logic_area
lassign [dict get $kinds spare] spare_count spare_area
lassign [dict get $kinds tie] tie_count tie_area
lassign $spare_area_share share_low share_high
set share [expr {($spare_area + $tie_area) / $logic_area}]
if {$share < $share_low || $share > $share_high} {
  problem [format "spares take %.2f%% of the logic area, outside %.1f%% to %.1f%%" [expr {100.0 * $share}] \
    [expr {100.0 * $share_low}] [expr {100.0 * $share_high}]]
}

# report
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area 0.0
foreach zone $kept {
  if {[lindex $zone 0] eq "keep-out"} {
    lassign [lindex $zone 1] x1 y1 x2 y2
    set x1 [expr {max($x1, [microns [$core xMin]])}]
    set y1 [expr {max($y1, [microns [$core yMin]])}]
    set x2 [expr {min($x2, [microns [$core xMax]])}]
    set y2 [expr {min($y2, [microns [$core yMax]])}]
    set keepout_area [expr {$keepout_area + max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
  }
}
set free_area [expr {$core_area - $keepout_area}]
lassign [dict get $kinds logic] logic_count logic_area
lassign [dict get $kinds spare] spare_count spare_area
lassign [dict get $kinds tie] tie_count tie_area
lassign [dict get $kinds macro] macro_count macro_area

set out [open $report_path w]
puts $out "# Spare cells of $level, generated by make spare-report (scripts/spare_report.tcl) from"
puts $out "# [file join [file tail [file dirname [file dirname $database]]] final [file tail $database]]. Do not edit."
puts $out ""
puts $out [format "groups %d, spare cells %d, tie cells %d" [llength $group_rows] $spare_count $tie_count]
puts $out [format "spare and tie area %.1f um2, %.2f%% of the logic's %.1f um2" [expr {$spare_area + $tie_area}] \
  [expr {100.0 * ($spare_area + $tie_area) / $logic_area}] $logic_area]
puts $out [format "spare power at TT: leakage %.2f uW, internal %.2f uW, switching %.2f uW, total %.2f uW" \
  {*}[lmap value [list [lindex $spare_power 2] [lindex $spare_power 0] [lindex $spare_power 1] [lindex $spare_power 3]] {expr {$value * 1e6}}]]
puts $out [format "placed cells: logic %d, spares %d, spare ties %d, taps %d, fill %d, decaps %d" $logic_count \
  $spare_count $tie_count [lindex [dict get $kinds tap] 0] [lindex [dict get $kinds fill] 0] [lindex [dict get $kinds decap] 0]]
puts $out [format "placed utilization (cells and macros over the core less the keep-out): %.1f%% with the spares, %.1f%% without" \
  [expr {100.0 * ($logic_area + $spare_area + $tie_area + $macro_area) / $free_area}] \
  [expr {100.0 * ($logic_area + $macro_area) / $free_area}]]
puts $out [format "worst distance from a logic cell to its nearest group: %.1f um (%s)" $worst_reach $worst_cell]
puts $out "spare flops on $spare_clock_net: $clocked_flops"
foreach lane [lsort [dict keys $lane_reach]] {
  puts $out [format "lane %s clock buffers to their nearest group: %.1f um" $lane [dict get $lane_reach $lane]]
}
puts $out "spare cells by master:"
set by_master [dict create]
foreach row $cell_rows {
  dict incr by_master [lindex $row 1]
}
foreach master [lsort [dict keys $by_master]] {
  puts $out [format "  %-22s %4d" $master [dict get $by_master $master]]
}
puts $out ""
puts $out "revision field (bit, value, tie cell, opposite cell, its master, distance um, read logic, distance um):"
foreach row $revision_rows {
  puts $out [format "  %d %d %s %s %s %.2f %s %.2f" {*}$row]
}
puts $out ""
puts $out [format "%-10s %9s %9s %s" group x_um y_um cells]
foreach row $group_rows {
  puts $out [format "%-10s %9.3f %9.3f %d" {*}$row]
}
puts $out ""
puts $out [format "%-26s %-22s %9s %9s %-10s %s" name cell x_um y_um group use]
foreach row [lsort -index 0 $cell_rows] {
  puts $out [string trimright [format "%-26s %-22s %9.3f %9.3f %-10s %s" {*}$row]]
}
foreach text $problems {
  puts $out "FAIL $text"
}
puts $out [expr {[llength $problems] ? "spare report: FAIL" : "spare report: PASS"}]
close $out

foreach text [lrange $problems 0 19] {
  puts "FAIL $text"
}
if {[llength $problems] > 20} {
  puts "FAIL and [expr {[llength $problems] - 20}] more"
}
puts [format "spare report: %d groups, %d spares, %.2f%% of the logic area, reach %.1f um, %s" \
  [llength $group_rows] $spare_count [expr {100.0 * ($spare_area + $tie_area) / $logic_area}] $worst_reach \
  [expr {[llength $problems] ? "FAIL" : "PASS"}]]
exit [expr {[llength $problems] ? 1 : 0}]
