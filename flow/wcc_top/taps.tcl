# Taps over their slices

# The placer pulls the outer taps toward the middle of the row, where the
# launch buses come from, and leaves up to 330 wires per tap running sideways
# through the band to the slice pins. Each tap's cells are therefore spread
# again, in the same order, over the width of their own slice. Regions would
# do this in the placer, but its regions count the slices as fixed area inside
# every region and diverge (GPL-0305).
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcc_slice" || ![regexp {(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set slice [$inst getBBox]
  set left [expr {[$slice xMin] + $margin}]
  set right [expr {[$slice xMax] - $margin}]

  # Find the tap's cells and the span of all but the outer 2% on each side
  set cells {}
  foreach cell [$block getInsts] {
    if {[string first "u_tap$index/" [$cell getName]] == 0} {
      lappend cells $cell
    }
  }
  set xs [lsort -integer [lmap cell $cells {lindex [$cell getLocation] 0}]]
  set low [lindex $xs [expr {[llength $xs] / 50}]]
  set high [lindex $xs [expr {[llength $xs] * 49 / 50}]]
  if {[lindex $xs 0] >= $left && [lindex $xs end] <= $right} {
    continue
  }

  # Map that span onto the slice and clamp the rest, keeping each cell's row
  set scale [expr {double($right - $left) / max(1, $high - $low)}]
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set x [expr {$left + round(($x - $low) * $scale)}]
    $cell setLocation [expr {min($right, max($left, $x))}] $y
  }
  puts [format "taps: u_tap%d moved from %.0f..%.0f um to %.0f..%.0f um" $index \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
