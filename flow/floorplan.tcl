source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set stage_dir [file join $results_dir floorplan]
file mkdir $stage_dir

# read design
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# cell and macro area
# Flops are swapped for scan flops at the end of this stage, so each counts at its scan twin's area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d+)(_.*)$} [$master getName] -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x$drive$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die size
# Solve (W - 2m)(rW - 2m) - (kx W - m)(ky rW - m) = area / utilization for W, so that
# the starting utilization counts the core without the PLL keep-out.
set r $aspect_ratio
set m $core_margin
set kx $keepout_width_fraction
set ky $keepout_height_fraction
set target_area [expr {($cell_area + $macro_area) / $start_utilization}]
set a [expr {$r * (1.0 - $kx * $ky)}]
set b [expr {-2.0 * $m * (1.0 + $r) + $m * ($kx + $ky * $r)}]
set c [expr {3.0 * $m * $m - $target_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# snap to sites and row pairs
set core_width [expr {round(($die_width - 2.0 * $m) / $core_width_step) * $core_width_step}]
set core_height [expr {round(($r * $die_width - 2.0 * $m) / $core_height_step) * $core_height_step}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (ratio %.4f)" \
  $cell_area $macro_area $die_width $die_height [expr {$die_height / $die_width}]]

# frozen outline
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2.0 * $m}]
  set core_height [expr {$die_height - 2.0 * $m}]
  puts [format "floorplan: frozen die %.3f x %.3f um (ratio %.4f)" \
    $die_width $die_height [expr {$die_height / $die_width}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script

# PLL keep-out
# Rows are cut back to the site and row grid outside the keep-out, while the blockages keep
# its exact edges. Snapping the blockages out to the row grid too would put the top rail of
# the last full row inside them and cut the taps there off the grid.
set keepout_x [expr {round($die_width * (1.0 - $kx) * $dbu) / double($dbu)}]
set keepout_y [expr {round($die_height * (1.0 - $ky) * $dbu) / double($dbu)}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
puts [format "floorplan: PLL keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# shorten rows under the keep-out
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set keepout_sites [expr {int(($keepout_x - $m) * $dbu / $site_width)}]
# A row whose top rail lies on or near the keep-out's lower edge is shortened as well, because
# the grid has no rail inside the keep-out and the cells under it would lose their supply.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] + $row_height + $row_height / 2 <= round($keepout_y * $dbu)} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $keepout_sites $spacing
}

# placement and routing blockages
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}

# macros
source [file join $flow_dir macros.tcl]

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo

# pins
source [file join $flow_dir pins.tcl]

# scan flops
source [file join $flow_dir scan_swap.tcl]

# results
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
