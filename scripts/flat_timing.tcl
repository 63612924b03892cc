# Flat timing of both levels

set scope $::env(FLAT_SCOPE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set path_count $::env(FLAT_PATHS)
set session "$scope $mode $corner"
set started [clock seconds]
set results [open $reports/results.txt w]

# Print one step of the session
proc progress {text} {
  global session started
  puts "flat_timing: $session: $text ([expr {[clock seconds] - $started}] s)"
  flush stdout
}

# Write one figure for the summary
proc record {key value} {
  global results
  puts $results "$key $value"
  flush $results
}

# Report the worst paths of a search and record the worst one
# Returns the worst slack, the pins of that path, its start and its end, or nothing if the
# search finds no path.
# The path ends are read before report_checks, which deletes them.
proc report_group {key side args} {
  global reports path_count
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                      -sort_by_slack {*}$args] 0]
  set found {}
  if {$path eq ""} {
    record $key none
  } else {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "$key: slack '$slack' is not a number"
    }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    record $key [format %.1f $slack]
    record ${key}_from $from
    record ${key}_to $to
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set found [list $slack $pins $from $to]
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {slew cap input_pins} -digits 1 {*}$args > $reports/$key.rpt
  return $found
}

# Read the cells of the corner and the macros
# The cell libraries come first, so that the session's units are picoseconds and femtofarads.
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBS)] Liberty files"

# Link the netlists
# The slices are linked from the slice netlist, not from a timing view, so that every path
# inside them is timed with the top's clock and parasitics.
read_verilog $::env(FLAT_SLICE_NETLIST)
if {$scope eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design wcc_top
} else {
  link_design wcc_slice
}
progress "linked [llength [get_cells -hierarchical *]] instances"

# Check that every slice is the slice netlist
set slices {}
if {$scope eq "flat"} {
  set slices [lsort [lmap cell [get_cells -filter "ref_name == wcc_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    error "found [llength $slices] wcc_slice instances in the top netlist, expected 8"
  }
  foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
      error "$slice is not linked to the slice netlist"
    }
  }
  record slices [llength $slices]
}

# Read the parasitics of each level
if {$scope eq "flat"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
} else {
  read_spef $::env(FLAT_SLICE_SPEF)
}
progress "read parasitics"

# Count the drivers of loaded nets without parasitics
# Outputs that drive nothing have no net in the SPEF and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set others -1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set others 0
  } else {
    error "cannot read '$name' in the parasitic annotation report"
  }
  if {$net eq ""} continue
  incr others [llength [get_pins -quiet -of_objects $net]]
  if {$others > 0 || [llength [get_ports -quiet -of_objects $net]] > ($driver eq "" ? 1 : 0)} {
    incr unannotated
    puts "flat_timing: $session: no parasitics on the loaded net of $name"
  }
}
record unannotated_loaded_drivers $unannotated

# Read the constraints of the mode
# Setting clock_tree_built before the SDC lets at_mean_arrival take the reference pin from
# the propagated tree, as sign-off does.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
record clocks $::env(FLAT_CLOCKS)
progress "read [file tail $::env(FLAT_SDC)] with $::env(FLAT_CLOCKS) clocks"

# Derate the typical-only macros
# The top's constraints name no macro, because the top holds none of its own. Flat, the
# slices' SRAM macros take the 10% early and late derate of the slice's constraints.
if {$scope eq "flat"} {
  set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
  if {[llength $macros] != 2} {
    error "found [llength $macros] macro Liberty cells, expected 2"
  }
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# Report the worst slack and total negative slack
foreach {side check} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "$check: worst slack '$wns' or total '$tns' is not a number"
  }
  record ${check}_wns [format %.1f $wns]
  record ${check}_tns [format %.1f $tns]
  report_group $check $side
  progress "$check worst slack [format %.1f $wns] ps, total [format %.1f $tns] ps"
}

# Report paths across the slice boundary
# A path crosses the boundary when it passes a slice pin. The clock pin is left out,
# because the clock network is not a data path.
if {$scope eq "flat"} {
  set boundary {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_full_name $pin] ne "$slice/mclk"} {
        lappend boundary $pin
      }
    }
  }
  report_group boundary_setup max -through $boundary
  report_group boundary_hold min -through $boundary
  progress "reported paths through [llength $boundary] slice pins"
}

# Measure each slice input group's earliest arrival against that slice's mean register arrival
# This is the least input delay that the slice's constraints may give those inputs. The arrival
# is read at the first cells inside the slice that each input pin drives (its port buffer, or a
# hold buffer ahead of it). The drain credit (dr_credit) comes from a top input port, the band
# inputs from the band's registers, and in shift mode the scan inputs (scan_in*, scan_en) from
# the top's scan ports and chains.
proc input_min_delay {slices include exclude} {
  set least ""
  foreach slice $slices {
    set total 0.0
    set count 0
    # A register that the mode leaves without a clock has no finite arrival
    foreach pin [get_pins $slice/*/CLK] {
      if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] ||
          !(abs($early) < 1e6) || !(abs($late) < 1e6)} continue
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
    if {$count == 0} {
      error "no clocked register found in $slice"
    }
    set mean [expr {$total / $count}]
    set earliest ""
    set inputs 0
    foreach port [get_pins $slice/*] {
      if {[get_property $port direction] ne "input"} continue
      set name [get_property $port name]
      if {![regexp $include $name] || ($exclude ne "" && [regexp $exclude $name])} continue
      incr inputs
      foreach pin [get_pins -of_objects [get_nets [string map {[ \[ ] \]} $slice/$name]]] {
        set pin_name [get_full_name $pin]
        if {![string match $slice/*/* $pin_name] || [get_property $pin direction] ne "input"} continue
        # An input held by case analysis, or not timed, has no finite arrival
        foreach value [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] {
          if {[string is double -strict $value] && abs($value) < 1e6 && ($earliest eq "" || $value < $earliest)} {
            set earliest $value
          }
        }
      }
    }
    if {$earliest eq ""} {
      error "no input arrival found in $slice for '$include' ($inputs pins)"
    }
    set delay [expr {$earliest - $mean}]
    if {$least eq "" || $delay < $least} {
      set least $delay
    }
  }
  return $least
}
if {$scope eq "flat" && $mode eq "func"} {
  set least [input_min_delay $slices {.} {^(mclk|scan_.*|cfg_one_way|dr_credit)$}]
  record band_input_min_delay [format %.1f $least]
  progress "band inputs arrive at least [format %.1f $least] ps after a slice's mean register arrival"
  set least [input_min_delay $slices {^dr_credit$} ""]
  record drain_input_min_delay [format %.1f $least]
  progress "drain credits arrive at least [format %.1f $least] ps after a slice's mean register arrival"
}
if {$scope eq "flat" && $mode eq "shift"} {
  set least [input_min_delay $slices {^scan_(in.*|en)$} ""]
  record scan_input_min_delay [format %.1f $least]
  progress "scan inputs arrive at least [format %.1f $least] ps after a slice's mean register arrival"
}

# Report paths inside each slice
# A path inside a slice starts and ends on its cells and touches no pin outside it.
if {$scope eq "flat"} {
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach slice $slices {
      set cells [get_cells $slice/*]
      set found [report_group inside_${check}_$slice $side -from $cells -to $cells]
      if {![llength $found]} {
        error "no $check path inside $slice"
      }
      lassign $found slack pins from to
      foreach pin $pins {
        if {![string match $slice/* $pin]} {
          error "the worst $check path inside $slice passes $pin"
        }
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_from $from
        set worst_to $to
      }
    }
    record inside_$check [format %.1f $worst]
    record inside_${check}_from $worst_from
    record inside_${check}_to $worst_to
    progress "worst $check slack inside the slices [format %.1f $worst] ps"
  }
} else {
  set cells [get_cells *]
  report_group inside_setup max -from $cells -to $cells
  report_group inside_hold min -from $cells -to $cells
  progress "reported paths between the slice's cells"
}

record complete 1
close $results
progress "done"
