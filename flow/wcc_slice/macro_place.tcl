# Slice macro placement

# Every macro pin is on the left edge (M4). The data macros stand in two rows of four as
# mirrored pairs, D0|D1 and D2|D3 above D4|D5 and D6|D7, so that each pair's pins face one
# vertical channel. Dj stands above Dj+4, since the two share their write data nets. T and M
# stand side by side in the north region, facing a channel of their own above the array.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Floorplan sizes in um
set channel 12.0
set middle_gap 6.0
set south_height 24.0
set row_gap 1.08
set north_gap 4.32
set tag_channel 12.0

# Find the macros by their instance names
set data {}
set mask ""
set tag ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {(^|[./])u_data([0-7])[./]} $name -> _ index] } {
    dict set data $index $inst
  } elseif { [regexp {(^|[./])u_mask[./]} $name] } {
    set mask $inst
  } elseif { [regexp {(^|[./])u_tag[./]} $name] } {
    set tag $inst
  } else {
    utl::error FLW 921 "macro placement: unexpected macro $name"
  }
}
if { [dict size $data] != 8 || $mask == "" || $tag == "" } {
  utl::error FLW 922 "macro placement: found [dict size $data] data macros, mask '$mask', tag '$tag'"
}

# Read the core and the macro sizes
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($units) }]
set core_ly [expr { [$core yMin] / double($units) }]
set core_ux [expr { [$core xMax] / double($units) }]
set core_uy [expr { [$core yMax] / double($units) }]
set data_master [[dict get $data 0] getMaster]
set width [expr { [$data_master getWidth] / double($units) }]
set height [expr { [$data_master getHeight] / double($units) }]
set tag_width [expr { [[$tag getMaster] getWidth] / double($units) }]

# Spread the columns: edge strip, pair, channel, pair, edge strip
set edge [expr { ($core_ux - $core_lx - 4 * $width - 2 * $channel - $middle_gap) / 2 }]
if { $edge < 0 } {
  utl::error FLW 923 "macro placement: the data array is wider than the core"
}
set column_x [list \
  [expr { $core_lx + $edge }] \
  [expr { $core_lx + $edge + $width + $channel }] \
  [expr { $core_lx + $edge + 2 * $width + $channel + $middle_gap }] \
  [expr { $core_lx + $edge + 3 * $width + 2 * $channel + $middle_gap }]]
set lower_y [expr { $core_ly + $south_height }]
set upper_y [expr { $lower_y + $height + $row_gap }]

# Place the data macros: even columns mirrored so that their pins face east
for { set index 0 } { $index < 8 } { incr index } {
  set column [expr { $index % 4 }]
  set y [expr { $index < 4 ? $upper_y : $lower_y }]
  set orientation [expr { $column % 2 == 0 ? "MY" : "R0" }]
  set inst [dict get $data $index]
  log_cmd place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] $y] -orientation $orientation
}

# Place T and M above the middle of the array, T mirrored to face M across their channel
set center [expr { ($core_lx + $core_ux) / 2 }]
set north_y [expr { $upper_y + $height + $north_gap }]
if { $north_y + $height > $core_uy } {
  utl::error FLW 924 "macro placement: the mask macro does not fit below the north edge"
}
log_cmd place_macro -macro_name [$tag getName] \
  -location [list [expr { $center - $tag_channel / 2 - $tag_width }] $north_y] -orientation MY
log_cmd place_macro -macro_name [$mask getName] \
  -location [list [expr { $center + $tag_channel / 2 }] $north_y] -orientation R0

# Fix them for the rest of the flow
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
