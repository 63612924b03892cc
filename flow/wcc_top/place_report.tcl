# Placement report

# Usage: make run RUN_SCRIPT=flow/wcc_top/place_report.tcl, with the flow's variables.
# Reports setup at each corner with ideal clocks, the top's own cell counts, where
# each unit landed, the band's utilization and the band's global-route usage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Setup and hold at each corner
foreach scene {slow fast} {
  foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts [format "report: %s %s WNS %.1f ps TNS %.1f ps" $scene $name \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}
report_checks -scenes slow -path_delay max -group_path_count 12 -format end

# Count the top's own cells
set counts [dict create all 0 logic 0 buffers 0 inverters 0 flops 0 gates 0 slices 0 taps 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "wcc_slice"} {
    dict incr counts slices
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts all
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match BUF* $name]} {
    dict incr counts buffers
    continue
  }
  dict incr counts logic
  if {[string match INV* $name]} {
    dict incr counts inverters
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  }
}
puts [format "report: cells %d, logic without buffers %d (%d inverters, %d flops, %d clock gates), buffers %d, taps %d, slices %d, area %.0f um2" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts inverters] \
  [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
  [dict get $counts taps] [dict get $counts slices] $area]

# Band and clock channel utilization
set core [$block getCoreArea]
set slice_top 0
set slice_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
  }
}
set zones [dict create band [list $slice_top [$core yMax]] channel [list [$core yMin] $slice_bottom] \
  between [list $slice_bottom $slice_top]]
set zone_area [dict create band 0.0 channel 0.0 between 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "wcc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {zone span} $zones {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
      dict set zone_area $zone [expr {[dict get $zone_area $zone] + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
  }
}
set band_area [expr {[$core dx] * ([$core yMax] - $slice_top) / double($dbu * $dbu)}]
set channel_area [expr {[$core dx] * ($slice_bottom - [$core yMin]) / double($dbu * $dbu)}]
puts [format "report: band %.1f um tall, cells %.0f um2 of %.0f um2, utilization %.1f%%" \
  [expr {([$core yMax] - $slice_top) / double($dbu)}] [dict get $zone_area band] $band_area \
  [expr {100.0 * [dict get $zone_area band] / $band_area}]]
puts [format "report: clock channel cells %.0f um2 of %.0f um2, utilization %.1f%%; between slices %.0f um2" \
  [dict get $zone_area channel] $channel_area [expr {100.0 * [dict get $zone_area channel] / $channel_area}] \
  [dict get $zone_area between]]

# Where each unit landed
foreach unit {u_port0 u_port1 u_xbar_arb u_flush_queue u_ahb_regs u_cdc_settings u_cdc_counters
              u_tap0 u_tap1 u_tap2 u_tap3 u_tap4 u_tap5 u_tap6 u_tap7} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string first "$unit/" [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  puts [format "report: %-15s %5d cells, x %.0f..%.0f (median %.0f) um, y %.0f..%.0f um" $unit $count \
    [expr {[lindex $xs [expr {$count / 20}]] / double($dbu)}] \
    [expr {[lindex $xs [expr {$count * 19 / 20}]] / double($dbu)}] \
    [expr {[lindex $xs [expr {$count / 2}]] / double($dbu)}] \
    [expr {[lindex $ys [expr {$count / 20}]] / double($dbu)}] \
    [expr {[lindex $ys [expr {$count * 19 / 20}]] / double($dbu)}]]
}
