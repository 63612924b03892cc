# Slice pin placement

# Writes enter on the north edge and drains leave on the south edge, both on M5. Each byte
# lane of wr_data and dr_data sits above or below the column of data macros that holds it,
# with its byte enable or mask bit beside it. Control and scan pins gather mid-north, and mclk
# enters at the middle of the south edge.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr { [$die xMin] / double($units) }]
set die_ly [expr { [$die yMin] / double($units) }]
set die_ux [expr { [$die xMax] / double($units) }]
set die_uy [expr { [$die yMax] / double($units) }]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($units) }]
set core_ux [expr { [$core xMax] / double($units) }]
set track_pitch 0.048
set track_offset 0.012

# Spread pins evenly over a stretch of one edge, on the M5 tracks
proc place_pin_row { pins x_start x_end y pitch offset } {
  set count [llength $pins]
  set step [expr { ($x_end - $x_start) / $count }]
  if { $step < 2 * $pitch } {
    utl::error FLW 931 "pin placement: $count pins do not fit between $x_start and $x_end"
  }
  set index 0
  foreach pin $pins {
    set x [expr { $x_start + ($index + 0.5) * $step }]
    set x [expr { round(($x - $offset) / $pitch) * $pitch + $offset }]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Name the bits of a bus, lowest first
proc bus_bits { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# List the byte lanes of one column, each with its enable or mask bit
proc byte_lanes { data strobe bytes } {
  set pins {}
  foreach byte $bytes {
    lappend pins {*}[bus_bits $data [expr { 8 * $byte }] [expr { 8 * $byte + 7 }]]
    lappend pins "$strobe\[$byte\]"
  }
  return $pins
}

# Split the edge into four columns around a middle group
proc column_stretches { core_lx core_ux middle } {
  set center [expr { ($core_lx + $core_ux) / 2 }]
  set width [expr { ($core_ux - $core_lx - $middle) / 4 }]
  set stretches {}
  foreach column {0 1} {
    lappend stretches [list [expr { $core_lx + $column * $width }] \
      [expr { $core_lx + ($column + 1) * $width }]]
  }
  foreach column {0 1} {
    lappend stretches [list [expr { $center + $middle / 2 + $column * $width }] \
      [expr { $center + $middle / 2 + ($column + 1) * $width }]]
  }
  return $stretches
}

set center [expr { ($core_lx + $core_ux) / 2 }]

# North edge: write lanes by column, half a line of 32 bytes
set north_middle 10.0
set column 0
foreach stretch [column_stretches $core_lx $core_ux $north_middle] {
  set bytes {}
  for { set byte [expr { 8 * $column }] } { $byte < 8 * $column + 8 } { incr byte } {
    lappend bytes $byte
  }
  place_pin_row [byte_lanes wr_data wr_be $bytes] {*}$stretch $die_uy $track_pitch $track_offset
  incr column
}

# North edge: control, settings, events and scan in the middle
set north_control [list wr_valid wr_half {*}[bus_bits wr_set 0 5] {*}[bus_bits wr_tag 0 19] \
  {*}[bus_bits wr_buf 0 3] fl_valid {*}[bus_bits fl_buf 0 3] wr_credit fl_done rst_n \
  cfg_one_way ev_full ev_partial scan_en {*}[bus_bits scan_in 0 3] {*}[bus_bits scan_out 0 3]]
place_pin_row $north_control [expr { $center - $north_middle / 2 }] \
  [expr { $center + $north_middle / 2 }] $die_uy $track_pitch $track_offset

# South edge: drain lanes by column, Dk and Dk+4 under column k
set south_middle 8.0
set column 0
foreach stretch [column_stretches $core_lx $core_ux $south_middle] {
  set bytes {}
  foreach macro [list $column [expr { $column + 4 }]] {
    for { set byte [expr { 8 * $macro }] } { $byte < 8 * $macro + 8 } { incr byte } {
      lappend bytes $byte
    }
  }
  place_pin_row [byte_lanes dr_data dr_mask $bytes] {*}$stretch $die_ly $track_pitch $track_offset
  incr column
}

# South edge: clock in the middle, drain control on either side
set clock_x [expr { round(($center - $track_offset) / $track_pitch) * $track_pitch + $track_offset }]
place_pin -pin_name mclk -layer M5 -location [list $clock_x $die_ly] -force_to_die_boundary
place_pin_row [list dr_valid {*}[bus_bits dr_addr 0 12]] \
  [expr { $center - $south_middle / 2 }] [expr { $center - 0.5 }] $die_ly $track_pitch $track_offset
place_pin_row [list {*}[bus_bits dr_addr 13 25] dr_credit] \
  [expr { $center + 0.5 }] [expr { $center + $south_middle / 2 }] $die_ly $track_pitch $track_offset

# Check that every port has a place
set open {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set placed [expr { [llength [$port getBPins]] > 0 }]
  foreach pin [$port getBPins] {
    if { [$pin getPlacementStatus] in {NONE UNPLACED} } {
      set placed 0
    }
  }
  if { !$placed } {
    lappend open [$port getName]
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 932 "pin placement: ports without a place: [lrange $open 0 9]"
}
