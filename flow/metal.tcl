# Metal-only change on the base's final database: the planned spares and pins are reconnected and
# the wires of every changed net are removed for the router

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set plan_dir [file join $results_dir metal plan]
set stage_dir [file join $results_dir metal edit]
file mkdir $stage_dir

read_db [file join $results_dir final $design.odb]
set block [ord::get_db_block]

proc metal_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  return $iterm
}

# Spares and their tie nets are kept from every repair (dont_touch), which also bars an edit: the
# flags are lifted for the edit alone.
proc metal_unlocked {objects body} {
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc metal_connect {inst_name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  set iterm [metal_pin $inst_name $pin]
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  metal_unlocked $objects {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc metal_disconnect {inst_name pin} {
  set iterm [metal_pin $inst_name $pin]
  metal_unlocked [list [$iterm getInst] [$iterm getNet]] {
    $iterm disconnect
  }
}

# edits
source [file join $plan_dir edits.tcl]

# A changed net that is routed again loses its wires. One that only gains pins keeps them and
# gets a branch.
set changed [open [file join $plan_dir changed.txt]]
set taps [open [file join $stage_dir taps.txt] w]
set routed 0
set extended 0
foreach line [split [read $changed] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name mode
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: changed net $name is not in the database"
  }
  if {$mode eq "extend"} {
    lassign [split [lindex $line 2] /] tap_inst tap_pin
    set box [[metal_pin $tap_inst $tap_pin] getBBox]
    puts $taps "$name [lindex $line 2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr extended
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
close $changed
close $taps
puts "metal: [expr {$routed + $extended}] nets changed, $routed routed again and $extended extended"

# The DEF keeps no dont_touch flags, so the final stage sets them again from this list.
set kept [open [file join $stage_dir dont_touch.txt] w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept "net [$net getName]"
  }
}
close $kept

write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
