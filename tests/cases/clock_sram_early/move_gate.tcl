# A fault for the clock report's own test: the gate in front of one SRAM clock pin is fed from the
# net that the core_clk port's first buffer drives, near the root of the tree, so that one macro
# clock pin arrives far ahead of every register while the registers keep their own tree.
# Sourced by scripts/clock_report.tcl after the layout, its wires and its constraints are read.

set block [ord::get_db_block]
set macros $::env(MACROS)
set chosen {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set chosen $iterm
      break
    }
  }
  if {$chosen ne {}} {
    break
  }
}
if {$chosen eq {}} {
  error "clock_sram_early: no macro clock pin in the layout"
}
set macro_pin [get_pins "[[$chosen getInst] getName]/[[$chosen getMTerm] getName]"]

# the gate that drives the macro pin, and the nets above it up to the port's
set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]]
set gate_input [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
if {[llength $gate_input] != 1} {
  error "clock_sram_early: the macro pin [get_full_name $macro_pin] has no clock gate in front of it"
}
set feed [get_nets -of_objects $gate_input]
set chain [list $feed]
for {set depth 0} {$depth < 20} {incr depth} {
  set drivers [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
  if {![llength $drivers]} {
    break
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "clock_sram_early: [get_full_name [get_cells -of_objects $drivers]] is not a buffer"
  }
  lappend chain [get_nets -of_objects $inputs]
}
# The last net is the port's, the one before it the first buffer's output.
if {[llength $chain] < 3} {
  error "clock_sram_early: the gate of [get_full_name $macro_pin] is too near the port"
}
set upper [lindex $chain end-1]
disconnect_pin $feed $gate_input
connect_pin $upper $gate_input
puts "clock_sram_early: [get_full_name $gate_input] moved from [get_full_name $feed] to [get_full_name $upper],\
  [expr {[llength $chain] - 2}] levels up, in front of [get_full_name $macro_pin]"
