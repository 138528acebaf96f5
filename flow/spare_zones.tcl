# Area that a macro keeps free of spare cells, sourced by the spare stage and the spare report
# The side that carries the macro's pins keeps a wide halo for their hold buffers, the others
# a narrow one, so that the channels behind a macro still take spares.

proc macro_kept_box {inst pin_halo side_halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x1 y1 x2 y2
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    incr pins
  }
  if {$pins == 0} {
    error "[$inst getName] has no signal pins"
  }
  set west [expr {$pin_x / $pins < ($x1 + $x2) / 2.0}]
  return [list [expr {$x1 - ($west ? $pin_halo : $side_halo)}] [expr {$y1 - $side_halo}] \
    [expr {$x2 + ($west ? $side_halo : $pin_halo)}] [expr {$y2 + $side_halo}]]
}
