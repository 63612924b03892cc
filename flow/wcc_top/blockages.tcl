# Channel blockages

set block [ord::get_db_block]

# Collect the slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]

# Keep the placer's logic out of the channels between slices. The blockages
# are soft, so clock and repair buffers can still be legalized there.
for {set k 0} {$k < [llength $slices] - 1} {incr k} {
  set west [[lindex $slices $k 1] getBBox]
  set east [[lindex $slices [expr {$k + 1}] 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}
puts "blockages: [expr {[llength $slices] - 1}] soft blockages over the slice channels"
