# Timing ECO session

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)
set objects $::env(OBJECTS_DIR)
set figures $objects/eco_figures.txt

proc say {text} {
  puts "eco: $text"
}

# Write one line to the stage's figures
proc record {args} {
  set out [open $::figures a]
  puts $out [join $args " "]
  close $out
}

# Read the libraries of both corners, then the database
if {$step ne "route"} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
say "[string trim "$step $mode" " -"]: read [file tail $::env(ECO_INPUT)], [llength [$block getInsts]] instances"

# Extract, then read the mode's constraints against the built tree
# The SPEF is read ahead of the SDC because the port budgets count from the registers'
# mean clock arrival, which is measured when the SDC is sourced.
proc constrain {mode} {
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$mode.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  say "$mode: parasitics extracted and [file tail $::env(ECO_SDC)] read"
}

# Worst slack and total negative slack in ps, for each corner
proc slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [format %.1f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
      lappend row [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    lappend found $row
  }
  return $found
}

proc show {label rows} {
  foreach row $rows {
    lassign $row corner setup_wns setup_tns hold_wns hold_tns
    say [format "%-6s %-5s %-4s setup %7.1f ps (TNS %8.1f)  hold %7.1f ps (TNS %8.1f)" \
      $label $::mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

# Split a master name into its cell and Vt flavour
proc flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_([LRS])$} $master -> cell vt]} {
    return [list $cell $vt]
  }
  return [list $master ""]
}

# Give every net that shares its name with an instance a name of its own
# insert_buffer names a new buffer and its output net alike (clock_delay5354), which a
# Verilog netlist cannot hold, so sign-off's netlist reader stops on them.
if {$step eq "names"} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] == "NULL"} {
      continue
    }
    set new "${name}_net"
    while {[$block findNet $new] != "NULL" || [$block findInst $new] != "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  say "names: $renamed nets renamed that an instance shared"

  # Let the level clean up its power grid, where it asks for it (ECO_GRID names a script with
  # the procedure trim_narrow_straps)
  if {[env_var_exists_and_non_empty ECO_GRID]} {
    source $::env(ECO_GRID)
    trim_narrow_straps $block
  }
  write_db $::env(ECO_OUTPUT)
  exit
}

if {$step eq "measure"} {
  constrain $mode
  set rows [slacks]
  show $::env(ECO_LABEL) $rows
  foreach row $rows {
    record $::env(ECO_LABEL) $mode {*}$row
  }
  exit
}

if {$step eq "repair"} {
  constrain $mode
  set rows [slacks]
  show start $rows

  # Decide which repairs the mode needs
  # A level may ask for hold repair wherever hold is below the margin, not only where it
  # misses (ECO_HOLD_BELOW_MARGIN = 1). The route session routes the whole block again, which
  # moved top-route-7's FF hold from +0.2 to -1.5 ps on endpoints that the stage had left alone.
  set hold_trigger 0.0
  if {[info exists ::env(ECO_HOLD_BELOW_MARGIN)] && $::env(ECO_HOLD_BELOW_MARGIN) == 1} {
    set hold_trigger $::env(ECO_HOLD_MARGIN)
  }
  set setup_misses 0
  set hold_misses 0
  foreach row $rows {
    if {[lindex $row 1] < 0} {
      incr setup_misses
    }
    if {[lindex $row 3] < $hold_trigger} {
      incr hold_misses
    }
  }
  # Without a miss, only the first mode's session goes on, and only where the level has changes
  # of its own to make (ECO_STRAIGHTEN). In top-route-21 nothing missed, so the clock leaf step
  # never ran, and sign-off read 67.9 ps of clock slew at u_tap1/full_event against 60.
  set prepare_only [expr {!$setup_misses && !$hold_misses}]
  if {$prepare_only && !([env_var_exists_and_non_empty ECO_STRAIGHTEN] && $::env(ECO_PREPARE) == 1)} {
    say "$mode: nothing violates at [join $::env(CORNERS) { or }], no repair"
    exit
  }

  # Note every cell's master before the repair
  set_dont_use $::env(DONT_USE_CELLS)
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Take out the fillers, so that new and larger cells find room
  # The global router must watch every change from here on: a cell swapped while it does not
  # crashes it (SIGSEGV in addDirtyNet).
  remove_fillers
  global_route -start_incremental

  # Straighten the repeater runs that wander, where the level asks for it, ahead of any repair
  # The moved runs keep their old wires' parasitics in this session, so the repairs below may
  # do more on them than needed. The stage's last timing reads their new wires.
  set straightened {}
  if {[env_var_exists_and_non_empty ECO_STRAIGHTEN]} {
    source $::env(ECO_STRAIGHTEN)
    set straightened [straighten_runs $block]
  }

  if {$prepare_only && [llength $straightened] == 0} {
    say "$mode: nothing violates at [join $::env(CORNERS) { or }] and the level changed nothing, no repair"
    exit
  }
  if {$prepare_only} {
    say "$mode: nothing violates at [join $::env(CORNERS) { or }], [llength $straightened] cells changed by the level"
  }

  # Route the moved runs globally before the repairs read their routes
  # Without this, repair_timing found the old route of a moved buffer's net
  # reaching one pin of two and stopped (RSZ-0074 on top-route-5).
  if {[llength $straightened]} {
    foreach inst $straightened {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    global_route -start_incremental
  }

  # Repair setup by sizing and Vt swaps first, and buffer only what is left
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  if {$setup_misses} {
    say "$mode: repairing setup by sizing and Vt swaps, margin $setup_margin ps"
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
    if {[sta::worst_slack_cmd max] < 0} {
      say "$mode: setup still misses, repairing with buffers too"
      repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
    }
  }
  set setup_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend setup_cells [$inst getName]
    }
  }

  # Repair hold without giving up the setup margin
  if {$hold_misses || [sta::worst_slack_cmd min] < 0} {
    say "$mode: repairing hold, margin $hold_margin ps"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  }

  # Sort the changed cells by class
  set added {}
  set resized {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      continue
    }
    set old [dict get $masters $name]
    if {$old eq $master} {
      continue
    }
    if {[lindex [flavour $old] 1] ne [lindex [flavour $master] 1]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
  set hold_count [expr {[llength $added] - [llength $setup_cells]}]
  say "$mode: $hold_count hold buffers, [llength $setup_cells] setup buffers, [llength $resized] resized, [llength $swapped] Vt-swapped"
  record cells $mode $hold_count [llength $setup_cells] [llength $resized] [llength $swapped]

  # Legalize only the new and resized cells
  # Every other placed cell is locked for the run and placed again after it.
  set changed [concat $added $resized $swapped $straightened]
  set moving [dict create]
  foreach inst $changed {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  say "$mode: [llength $changed] cells legalized, [llength $locked] held in place"

  # List the nets whose pins changed, for the router
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] 1
    }
  }
  set out [open $objects/eco_nets.txt a]
  foreach name [dict keys $nets] {
    puts $out $name
  }
  close $out
  say "$mode: [dict size $nets] nets to route again"

  # Take the wires off those nets and route them globally
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$mode.rpt
  say "$mode: incremental global route done"

  show repaired [slacks]
  orfs_write_db $::env(ECO_OUTPUT)
  exit
}

if {$step eq "route"} {
  # Take every signal wire off, and keep the global routes
  # With the unchanged wires left in place, the detailed router reported 387,000 violations
  # by 30% of its first pass on the slice, with or without the unchanged nets' guides. The
  # whole block is therefore routed again in detail from its global routes, which the repair
  # sessions updated for the changed nets.
  set names [lsort -unique [split [string trim [read [open $objects/eco_nets.txt]]] "\n"]]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  say "route: [llength $names] nets changed, $unrouted nets to route in detail"

  # Connect the new cells' supplies, and run the level's own hook ahead of the router
  global_connect
  source_step_tcl PRE DETAIL_ROUTE

  # Route the changed nets in detail
  set arguments {}
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -verbose 1 {*}$arguments
  say "route: detailed route done"

  # Count the router's violations
  # The report is written whatever the count, so a missing report is a failure.
  if {![file exists $drc]} {
    utl::error FLW 930 "eco: the router wrote no violation report $drc"
  }
  set violations [regexp -all -line {^\s*violation type:} [read [open $drc]]]
  record drc $violations
  if {$violations > 0} {
    utl::error FLW 931 "eco: $violations routing violations left, see $drc"
  }
  if {![design_is_routed]} {
    utl::error FLW 932 "eco: the design has unrouted nets"
  }
  say "route: 0 routing violations"

  # Fill the rows again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(ECO_OUTPUT)
  say "route: wrote [file tail $::env(ECO_OUTPUT)]"
  exit
}

utl::error FLW 933 "eco: unknown step $step"
