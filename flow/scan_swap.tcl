# Scan flop swap, sourced after the floorplan with the design loaded

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
# Every SE pin hangs on the scan_en port. The net must stay free for the
# placement repair to build its buffer tree.
set scan_en [[$block findBTerm scan_en] getNet]
$scan_en setDoNotTouch 0

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }

  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$inst getName] ($master)"
  }

  # The twin has more pins, so the flop is rebuilt rather than swapped in
  # place, and keeps its name.
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
  }

  # SI loops back to the flop's own QN until the chains are stitched, which
  # leaves the placement undisturbed.
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $qn_net
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $qn_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"
if {[llength $kept]} {
  error "scan_swap: sequential cells without a scan twin: [join [lrange $kept 0 9] {, }]"
}
