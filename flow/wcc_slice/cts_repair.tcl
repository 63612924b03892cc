# Slice macro clocks and timing repair after the tree

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return each leaf buffer of the tree with the mean clock arrival at its flops
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
      continue
    }
    set total 0.0
    set count 0
    set buffers 0
    foreach iterm [$output getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![string match SDF* [[[$iterm getInst] getMaster] getName]] } {
        incr buffers
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }

    # A buffer that also drives other buffers is no leaf, since a delay there moves its subtree
    if { $count > 0 && $buffers == 0 } {
      lappend leaves [list $inst [expr { $total / $count }]]
    }
  }
  return $leaves
}

# Delay the early leaves
# The tree step balances each clock gate's tree on its own, so small gated groups reach their
# flops up to 80 ps before the large ones. A BUFx2 ahead of each leaf that is more than 30 ps
# early, repeated until none is, narrows the spread that hold repair would otherwise pay for
# on the scan and port paths.
set padded 0
set leaves [clock_leaves]
set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
for { set round 0 } { $round < 5 } { incr round } {
  set early 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if { $arrival >= $latest - 30 } {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/A"] \
      -buffer_name clock_delay -net_name clock_delay
    [[$inst findITerm A] getNet] setSigType CLOCK
    incr early
    incr padded
  }
  estimate_parasitics -placement
  set leaves [clock_leaves]
  puts [format "clock tree: %d leaves delayed in round %d, leaves now at %.1f to %.1f ps" $early $round \
    [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 1 }]] [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]]
  if { $early == 0 } {
    break
  }
}

# Delay the early flops that a tree buffer drives beside other buffers
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if { [get_property $pin arrival_max_rise] >= $latest - 30 } {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name clock_delay -net_name clock_delay
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  incr flops
  incr padded
}
estimate_parasitics -placement
puts "clock tree: $padded delay buffers ahead of leaves and $flops ahead of single flops"

# Find the mean clock arrival at the flops
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if { [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]

# Collect the ungated taps of the tree with their arrival
# Only nets that reach the port through buffers qualify, since a macro behind a clock gate
# would stop with it.
set taps {}
set pending [list [[$block findBTerm mclk] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    lappend taps [list [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise] $output]
    lappend pending $output
  }
}
if { [llength $taps] == 0 } {
  utl::error FLW 921 "clock tree: no ungated tap found for the macros"
}

# Pick the tap nearest to an arrival
proc nearest_tap { taps arrival } {
  set best ""
  set best_error 1e9
  foreach tap $taps {
    set error [expr { abs([lindex $tap 0] - $arrival) }]
    if { $error < $best_error } {
      set best_error $error
      set best [lindex $tap 1]
    }
  }
  return $best
}

# Place a clock buffer and drive a new clock net from it
proc macro_clock_buffer { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Build a two-level macro tree
# One buffer at the centre of the macros feeds one buffer beside each macro's clock pins.
set centres {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [[$inst findITerm rclk] getBBox]
  lappend centres [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set x_sum 0
set y_sum 0
foreach centre $centres {
  incr x_sum [lindex $centre 1]
  incr y_sum [lindex $centre 2]
}
set feed [macro_clock_buffer clock_macros BUFx12f_ASAP7_75t_L \
  [expr { $x_sum / [llength $centres] }] [expr { $y_sum / [llength $centres] }]]
foreach centre $centres {
  lassign $centre inst x y
  set leaf [macro_clock_buffer "clock_[string map {. _} [$inst getName]]" BUFx4f_ASAP7_75t_L $x $y]
  [$leaf findITerm A] connect [[$feed findITerm Y] getNet]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect [[$leaf findITerm Y] getNet]
  }
}
global_connect
detailed_placement

# Move the feed until the macros are clocked about 60 ps before the flops
# The flops' own clock to output delay then meets most of the macros' 50 ps hold.
set target [expr { $mean - 60 }]
set guess [expr { $target - 60 }]
for { set round 0 } { $round < 4 } { incr round } {
  set tap [nearest_tap $taps $guess]
  set input [$feed findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $tap
  estimate_parasitics -placement
  set macro_arrival {}
  foreach centre $centres {
    lappend macro_arrival [get_property [get_pins "[[lindex $centre 0] getName]/rclk"] arrival_max_rise]
  }
  set macro_mean [expr { [::tcl::mathop::+ {*}$macro_arrival] / [llength $macro_arrival] }]
  puts [format "clock tree: flops at %.1f ps mean, macros on %s at %.1f to %.1f ps" $mean [$tap getName] \
    [tcl::mathfunc::min {*}$macro_arrival] [tcl::mathfunc::max {*}$macro_arrival]]
  if { abs($macro_mean - $target) < 20 } {
    break
  }
  set next [expr { $guess - ($macro_mean - $target) }]
  if { [nearest_tap $taps $next] == $tap } {
    break
  }
  set guess $next
}

# Constrain the ports against the built tree
set ::clock_tree_built 1
source $::env(WCC_SLICE_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
