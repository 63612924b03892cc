# Band routing estimate

# Usage: make run RUN_SCRIPT=flow/wcc_top/band_route.tcl, after placement.
# Routes the placed design globally and sums the guides that run east-west
# through the band on M4 and M6, against the tracks that the band offers there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set guide_file $::env(OBJECTS_DIR)/band_route.guide
global_route -guide_file $guide_file -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/band_congestion.rpt

# Find the band above the slice row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_top [$core yMax]
set band_length [expr {[$core dx] / double($dbu)}]
set band_height [expr {($band_top - $band_bottom) / double($dbu)}]

# Sum the horizontal guide length per layer inside the band
set length [dict create M2 0.0 M4 0.0 M6 0.0]
set stream [open $guide_file r]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {![dict exists $length $layer] || $y1 < $band_bottom || $y2 > $band_top} {
    continue
  }
  dict set length $layer [expr {[dict get $length $layer] + ($x2 - $x1) / double($dbu)}]
}
close $stream

# Compare with the tracks, less the platform's 25% global-route reduction
set pitches {M2 0.036 M4 0.048 M6 0.064}
puts [format "band: %.1f um tall, %.1f um long" $band_height $band_length]
foreach layer {M4 M6} {
  set tracks [expr {int($band_height / [dict get $pitches $layer])}]
  set capacity [expr {0.75 * $tracks * $band_length}]
  set used [dict get $length $layer]
  puts [format "band: %s %d tracks, %.0f um of guides, %.0f%% of the usable track length, %.0f wires along the band" \
    $layer $tracks $used [expr {100.0 * $used / $capacity}] [expr {$used / $band_length}]]
}
