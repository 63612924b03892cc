# Timing ECO stage

# Each mode is timed in a session of its own, because the port budgets of a mode's SDC
# refer to a reference pin, and OpenSTA can neither replace nor unset such a delay.
set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set routed $results/5_route_routed.odb
set final $results/5_route.odb
set figures $objects/eco_figures.txt
set modes {func shift}
set start [clock seconds]

# Run one session of the stage
proc session {step mode input output} {
  set ::env(ECO_STEP) $step
  set ::env(ECO_MODE) $mode
  set ::env(ECO_INPUT) $input
  set ::env(ECO_OUTPUT) $output
  if {$mode ne "-"} {
    set ::env(ECO_SDC) $::env(WCC_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
  }
  puts "eco: [string trim "$step $mode" " -"] started [clock format [clock seconds] -format %T]"
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
    $::env(WCC_ROOT)/flow/common/eco_session.tcl >@ stdout 2>@ stderr
}

# Read the figures that the sessions wrote
proc figures {kind} {
  set found {}
  if {![file exists $::figures]} {
    return $found
  }
  foreach line [split [string trim [read [open $::figures]]] "\n"] {
    if {[lindex $line 0] eq $kind} {
      lappend found [lrange $line 1 end]
    }
  }
  return $found
}

# Start from the routed database alone
file delete $final $figures $objects/eco_nets.txt
set ::env(ECO_SETUP_MARGIN) $::eco_setup_margin
set ::env(ECO_HOLD_MARGIN) $::eco_hold_margin

# Time every mode on the routed database
set ::env(ECO_LABEL) before
foreach mode $modes {
  session measure $mode $routed -
}

# Repair each mode in turn
# The first mode's session also runs the level's changes ahead of the repairs (ECO_STRAIGHTEN)
# when no timing misses, since those mend clock slew and skew that setup and hold do not show.
set input $routed
foreach mode $modes {
  set output $objects/eco_$mode.odb
  file delete $output
  set ::env(ECO_PREPARE) [expr {$mode eq [lindex $modes 0]}]
  session repair $mode $input $output
  if {[file exists $output]} {
    set input $output
  }
}

# Print the slack before and after
proc table {} {
  set after [dict create]
  foreach row [figures after] {
    dict set after [lrange $row 0 1] [lrange $row 2 end]
  }
  puts "eco: slack in ps, worst (total negative)"
  puts [format "eco: %-6s %-5s %-22s %-22s %-22s %-22s" mode corner "setup before" "setup after" \
    "hold before" "hold after"]
  foreach row [figures before] {
    set key [lrange $row 0 1]
    lassign [lrange $row 2 end] setup_wns setup_tns hold_wns hold_tns
    if {[dict exists $after $key]} {
      lassign [dict get $after $key] setup_after setup_after_tns hold_after hold_after_tns
      set setup_after "$setup_after ($setup_after_tns)"
      set hold_after "$hold_after ($hold_after_tns)"
    } else {
      set setup_after "unchanged"
      set hold_after "unchanged"
    }
    puts [format "eco: %-6s %-5s %-22s %-22s %-22s %-22s" {*}$key "$setup_wns ($setup_tns)" $setup_after \
      "$hold_wns ($hold_tns)" $hold_after]
  }
}

# Pass the database on when no mode needed a repair, with unique net names
if {$input eq $routed} {
  session names - $routed $final
  table
  puts "eco: nothing violates in [join $modes { or }], 5_route_routed.odb goes on with its wires unchanged as 5_route.odb"
  exit
}

# Route the changed nets, then time every mode again
set repaired $objects/eco_routed.odb
file delete $repaired
session route - $input $repaired
set ::env(ECO_LABEL) after
foreach mode $modes {
  session measure $mode $repaired -
}

# Report the cells changed and the routing
table
set totals {0 0 0 0}
foreach row [figures cells] {
  lassign $row mode hold setup resized swapped
  puts "eco: $mode added $hold hold buffers and $setup setup buffers, resized $resized cells and Vt-swapped $swapped"
  set totals [lmap total $totals count [list $hold $setup $resized $swapped] { expr {$total + $count} }]
}
lassign $totals hold setup resized swapped
puts "eco: in all $hold hold buffers, $setup setup buffers, $resized resized, $swapped Vt-swapped"
puts "eco: [lindex [figures drc] 0 0] routing violations, [expr {[clock seconds] - $start}] s"

session names - $repaired $final
puts "eco: wrote 5_route.odb"
