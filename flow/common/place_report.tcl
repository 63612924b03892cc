# Placement figures

# Run with ORFS's environment (make ... RUN_SCRIPT=place_report.tcl run), with WCC_REPORT set
# to the output file. Clocks are ideal at this stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report [open $::env(WCC_REPORT) w]

# Slack at each corner
foreach corner {slow fast} {
  puts $report [format "%-32s %10.1f ps" "setup WNS $corner" [worst_slack -corner $corner -max]]
  puts $report [format "%-32s %10.1f ps" "setup TNS $corner" [total_negative_slack -corner $corner -max]]
  puts $report [format "%-32s %10.1f ps" "hold WNS $corner" [worst_slack -corner $corner -min]]
  puts $report [format "%-32s %10.1f ps" "hold TNS $corner" [total_negative_slack -corner $corner -min]]
}

# Count the cells by kind
set block [ord::get_db_block]
set counts [dict create all 0 taps 0 macros 0 buffers 0 flops 0 clock_gates 0 logic 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  dict incr counts all
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
  } elseif { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffers
  } elseif { [regexp {^(SDF|DFF|DHL|DLL)} $name] } {
    dict incr counts flops
  } elseif { [string match ICG* $name] } {
    dict incr counts clock_gates
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts $report [format "%-32s %10.1f %%" "utilization" [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts $report [format "%-32s %10.0f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %10.0f um2" "core area" $core_area]
puts $report [format "%-32s %10d" "standard cells, taps included" [dict get $counts all]]
puts $report [format "%-32s %10d" "taps and end caps" [dict get $counts taps]]
puts $report [format "%-32s %10d" "buffers" [dict get $counts buffers]]
puts $report [format "%-32s %10d" "flops" [dict get $counts flops]]
puts $report [format "%-32s %10d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-32s %10d" "logic cells without buffers" \
  [expr { [dict get $counts logic] + [dict get $counts flops] + [dict get $counts clock_gates] }]]
puts $report [format "%-32s %10d" "macros" [dict get $counts macros]]

# Estimate hold buffers at the fast corner: one buffer for each 10 ps missing below the margin
set margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
set buffers 0
set endpoints 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
  set missing [expr { $margin - [get_property $path slack] }]
  incr buffers [expr { int(ceil($missing / 10.0)) }]
  incr endpoints
}
puts $report [format "%-32s %10d" "hold endpoints below margin" $endpoints]
puts $report [format "%-32s %10d" "hold buffers, estimate" $buffers]
close $report

# Show the worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format end
