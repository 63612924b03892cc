# Pin placement by interface and edge

# The procedures below share these as globals.
global block dbu die m5_pitch m5_offset m4_pitch m4_offset
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5_pitch 0.048
set m5_offset 0.012
set m4_pitch 0.048
set m4_offset 0.012

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc ports_matching {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first * $pattern] < 0 ? $name eq $pattern : [string match $pattern $name]} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place names in a row on one edge, centred on a point and a fixed number of tracks apart
proc place_row {names edge centre step_tracks} {
  global die m5_pitch m5_offset m4_pitch m4_offset
  set count [llength $names]
  if {$edge in {north south}} {
    set span [expr {($count - 1) * $step_tracks * $m5_pitch}]
    set first [expr {round(($centre - $span / 2 - $m5_offset) / $m5_pitch)}]
    set y [expr {$edge eq "north" ? [um [$die yMax]] : [um [$die yMin]]}]
    for {set k 0} {$k < $count} {incr k} {
      set x [expr {$m5_offset + ($first + $k * $step_tracks) * $m5_pitch}]
      place_pin -pin_name [lindex $names $k] -layer M5 -location [list $x $y] \
        -pin_size {0.024 0.300} -force_to_die_boundary
    }
  } else {
    set span [expr {($count - 1) * $step_tracks * $m4_pitch}]
    set first [expr {round(($centre + $span / 2 - $m4_offset) / $m4_pitch)}]
    set x [expr {$edge eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$m4_offset + ($first - $k * $step_tracks) * $m4_pitch}]
      place_pin -pin_name [lindex $names $k] -layer M4 -location [list $x $y] \
        -pin_size {0.300 0.024} -force_to_die_boundary
    }
  }
}

# Find the band above the slice row and the clock channel below it
set slice_top [um [$die yMin]]
set slice_bottom [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    set slice_top [expr {max($slice_top, [um [[$inst getBBox] yMax]])}]
    set slice_bottom [expr {min($slice_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set band_centre [expr {($slice_top + [um [$die yMax]]) / 2}]

# Drain and slice scan ports: straight off the slice pin that each one wires to
set slice_ports 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wcc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set shape [$iterm getBBox]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    if {[$shape yMin] < $middle} {
      set y [um [$die yMin]]
    } else {
      set y [um [$die yMax]]
    }
    place_pin -pin_name [[lindex $bterms 0] getName] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.300} -force_to_die_boundary
    incr slice_ports
  }
}
puts "pins: $slice_ports ports placed straight off slice pins"

# Stream and flush ports, mid-north behind the port registers
set die_centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set stream [ports_matching {st0_data* st0_be* st0_addr* st0_buf* st0_valid st0_ready
                            stf_valid stf_buf* stf_ready stf_ack stf_ack_buf*
                            st1_ready st1_valid st1_buf* st1_addr* st1_be* st1_data*}]
place_row $stream north $die_centre 3
puts "pins: [llength $stream] stream and flush ports mid-north"

# Scan ports of the top's own mclk chains, east of the stream ports
set top_scan [ports_matching {scan_in[32] scan_out[32] scan_in[33] scan_out[33]
                              scan_in[34] scan_out[34]}]
set stream_east [expr {$die_centre + [llength $stream] * 3 * $m5_pitch / 2}]
place_row $top_scan north [expr {$stream_east + 10.0}] 4

# AHB-Lite, hclk, resets and test controls on the west edge of the band
set west [ports_matching {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst*
                          ahb_hprot* ahb_hwdata* ahb_hready hclk hrst_n ahb_hreadyout
                          ahb_hrdata* ahb_hresp scan_in[35] scan_out[35]
                          mrst_n test_mode scan_en}]
place_row $west west $band_centre 4
puts "pins: [llength $west] AHB-Lite, reset and test ports on the west edge"

# mclk enters at the southwest corner, in the clock channel under slice 0
set clock_y [expr {([um [$die yMin]] + $slice_bottom) / 2}]
set clock_y [expr {$m4_offset + round(($clock_y - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name mclk -layer M4 -location [list [um [$die xMin]] $clock_y] \
  -pin_size {0.300 0.024} -force_to_die_boundary

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 20]"
}
