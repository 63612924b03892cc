# mclk insertion delay and skew

set scope $::env(LATENCY_SCOPE)
set corner $::env(LATENCY_CORNER)
set reports $::env(LATENCY_REPORTS)
set session "$scope $corner"
set started [clock seconds]

# Print one step of the session
proc progress {text} {
  global session started
  puts "clock_latency: $session: $text ([expr {[clock seconds] - $started}] s)"
  flush stdout
}

# Return the mclk arrival of a rising edge at a pin in seconds, or nothing if mclk does not reach it
# The side is max for the late arrival and min for the early one.
proc arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ mclk \^ \(clock prop\)} [$path tag]]} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Read the cells of the corner and the macros
suppress_msg 1212
foreach library $::env(LATENCY_LIBS) {
  read_liberty $library
}
if {$scope eq "top"} {
  read_liberty $::env(LATENCY_SLICE_VIEW)
}

# Link the level or both levels
if {$scope eq "slice"} {
  read_verilog $::env(LATENCY_SLICE_NETLIST)
  link_design wcc_slice
} elseif {$scope eq "top"} {
  read_verilog $::env(LATENCY_TOP_NETLIST)
  link_design wcc_top
} else {
  read_verilog $::env(LATENCY_SLICE_NETLIST)
  read_verilog $::env(LATENCY_TOP_NETLIST)
  link_design wcc_top
}
set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == wcc_slice" *] {get_full_name $cell}]]
if {$scope ne "slice" && [llength $slices] != 8} {
  error "found [llength $slices] wcc_slice instances, expected 8"
}
foreach slice $slices {
  if {[get_property [get_cells $slice] is_hierarchical] != ($scope eq "flat")} {
    error "$slice is linked to the wrong view of the slice for a $scope session"
  }
}
progress "linked"

# Read the parasitics
if {$scope ne "slice"} {
  read_spef $::env(LATENCY_TOP_SPEF)
}
if {$scope eq "slice"} {
  read_spef $::env(LATENCY_SLICE_SPEF)
} elseif {$scope eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(LATENCY_SLICE_SPEF)
  }
}
progress "read parasitics"

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet mclk]] != 1} {
  error "the constraints define no clock mclk"
}
progress "read [file tail $::env(LATENCY_SDC)]"

# Derate the typical-only macros as the slice's constraints do
if {$scope eq "flat"} {
  set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# Collect the sinks by group and place
# Register clock pins, except those of clock gates, which are part of the tree, and every
# clock pin of the macros. At the top alone each slice is a sink at its clock pin, which the
# timing view's checks would otherwise also count as a register.
proc place_of {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return -
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeregfile* $cell] || $cell eq "wcc_slice"} continue
  set place [place_of $pin]
  set group [expr {$place ne "-" || $scope eq "slice" ? "slice registers" : "top registers"}]
  lappend sinks [list $pin $group $place]
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} {
      lappend sinks [list $pin macros [place_of $pin]]
    }
  }
}
if {$scope eq "top"} {
  foreach slice $slices {
    lappend sinks [list [get_pins $slice/mclk] "slice clock pins" $slice]
  }
}
progress "found [llength $sinks] candidate sinks"

# Measure every sink from the port
# The path iterator reads stored arrivals only, so the search runs first on both sides. Each
# latency counts from the port's own arrival, which leaves out any source latency. The driving
# cell of the constraints stays in, because its delay into the port's net is part of every
# arrival.
sta::worst_slack -max
sta::worst_slack -min
set port [sta::get_port_pin [get_ports mclk]]
set port_late [arrival $port max]
set port_early [arrival $port min]
if {$port_late eq "" || $port_early eq ""} {
  error "no mclk arrival at the port"
}
# Return the pin that drives a pin's clock net, across the hierarchy
proc clock_driver {pin} {
  global drivers
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set key [get_full_name $net]
  if {[info exists drivers($key)]} {
    return $drivers($key)
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set each [$pins next]
    if {[$each is_driver]} {
      lappend found $each
    }
  }
  $pins finish
  if {[llength $found] != 1} {
    error "clock net $key has [llength $found] drivers"
  }
  set drivers($key) [lindex $found 0]
  return $drivers($key)
}

# Return the clock input of the cell that drives a tree net
proc clock_input {driver} {
  set found {}
  set pins [[$driver instance] pin_iterator]
  while {[$pins has_next]} {
    set each [$pins next]
    if {[get_property $each direction] eq "input" && [llength [get_property $each clocks]]} {
      lappend found $each
    }
  }
  $pins finish
  if {[llength $found] != 1} {
    error "tree cell of [get_full_name $driver] has [llength $found] clock inputs"
  }
  return [lindex $found 0]
}

set table [open $reports/sinks.tsv w]
puts $table "group\tplace\tpin\tlate_ps\tearly_ps\tdriver"
set tree_nodes {}
set measured 0
set other 0
set unclocked {}
foreach entry $sinks {
  lassign $entry pin group place
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    if {[llength [get_property $pin clocks]]} {
      incr other
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set late [sta::time_sta_ui [expr {$late - $port_late}]]
  set early [sta::time_sta_ui [expr {$early - $port_early}]]
  set driver [clock_driver $pin]
  dict set tree_nodes [get_full_name $driver] $driver
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $group $place [get_full_name $pin] $late $early [get_full_name $driver]]
  incr measured
}
close $table

# Write the tree above the sinks, with the arrival at each driver
# The common path of two sinks ends at their nearest shared driver, and its late less early
# arrival there is the credit that the skew between them gets.
set table [open $reports/tree.tsv w]
puts $table "node\tparent\tlate_ps\tearly_ps"
set written {}
set pending [dict values $tree_nodes]
while {[llength $pending]} {
  set node [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [get_full_name $node]
  if {[dict exists $written $name]} continue
  dict set written $name 1
  set late [arrival $node max]
  set early [arrival $node min]
  if {$late eq "" || $early eq ""} {
    error "no mclk arrival at tree pin $name"
  }
  set late [sta::time_sta_ui [expr {$late - $port_late}]]
  set early [sta::time_sta_ui [expr {$early - $port_early}]]
  if {[$node is_top_level_port]} {
    set parent -
  } else {
    set parent_pin [clock_driver [clock_input $node]]
    set parent [get_full_name $parent_pin]
    lappend pending $parent_pin
  }
  puts $table [format "%s\t%s\t%.1f\t%.1f" $name $parent $late $early]
}
close $table
progress "wrote [dict size $written] tree drivers"
progress "measured $measured mclk sinks, $other sinks of other clocks, [llength $unclocked] without a clock"
set results [open $reports/results.txt w]
puts $results "measured $measured"
puts $results "other_clocks $other"
puts $results "unclocked [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $results "unclocked_pin $pin"
}
puts $results "port_arrival [format %.1f [sta::time_sta_ui $port_late]]"

# Keep the tool's own latency report beside the figures
report_clock_latency -clock mclk -digits 1 > $reports/clock_latency.rpt
puts $results "complete 1"
close $results
progress "done"
