# Slice timing view and abstract

# Run once for each corner, in a session of its own: with several corners loaded, the fast view
# gets the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libs $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]

# Read the cells of the corner and the macros
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT} {
    foreach file [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib

# Read the slice and its constraints
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Set the data inputs' transition
# The slow view is written at the pins' slew limit, which the view also carries, and the fast
# view at an ideal transition. A slower input transition lengthens the slice's input paths, so
# the slow view's setup arcs hold for any transition up to the limit and the fast view's hold
# arcs for any transition above zero.
if {$corner eq "slow"} {
  set_input_transition $::env(VIEW_PIN_SLEW) [all_inputs -no_clocks]
}

# Take the extracted parasitics of a routed slice, else estimate them from placement
if {$::env(VIEW_MODE) eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$::env(VIEW_MODE) eq "estimate"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# Record the registers' mean clock arrival from the pin at SS, midway between early and late,
# which the top's tree adds to the slice pins' arrival
if {$corner eq "slow" && $::env(VIEW_MODE) ne "pre-tree"} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      incr count
    }
  }
  set latency [expr {$total / $count}]
  puts [format "views: mean register clock arrival %.1f ps over %d flops" $latency $count]
  set file [open $::env(VIEW_DIR)/wcc_slice_latency.txt w]
  puts $file [format "%.1f" $latency]
  close $file
}

# Write the views
write_timing_model -library_name wcc_slice -cell_name wcc_slice $::env(VIEW_DIR)/wcc_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/wcc_slice.lef
}
