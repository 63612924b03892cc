# Slice row

# ORFS sources this file inside a procedure, and the later floorplan scripts share these.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the eight slices and order them by index, west to east
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcc_slice"} {
    continue
  }
  if {![regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no index"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 wcc_slice instances, found [dict size $slices]"
}

# Row geometry
# Channels are at most 12 um wide. Each slice origin lies on the M5 track
# pitch, so that the slice pins continue the top's M5 tracks.
set track [expr {round(0.048 * $dbu)}]
set channel [expr {round(12.0 * $dbu)}]
set clock_channel [expr {round(4.32 * $dbu)}]
set core [$block getCoreArea]
set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set pitch [expr {(($slice_width + $channel) / $track) * $track}]
set row_width [expr {7 * $pitch + $slice_width}]
set row_x [expr {(([$core xMin] + [$core xMax] - $row_width) / 2 / $track) * $track}]
set row_y [expr {[$core yMin] + $clock_channel}]
if {$row_x < [$core xMin] || $row_x + $row_width > [$core xMax]} {
  error "slice row of [expr {$row_width / double($dbu)}] um does not fit the core"
}

# Place slice 0 at the west end, all facing north
foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  set x [expr {$row_x + $index * $pitch}]
  $inst setOrient R0
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "slice %d: %s at (%.3f, %.3f) um" $index [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
puts [format "slice row: pitch %.3f um, channel %.3f um" [expr {$pitch / double($dbu)}] \
  [expr {($pitch - $slice_width) / double($dbu)}]]
