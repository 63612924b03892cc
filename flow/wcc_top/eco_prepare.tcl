# Top's changes ahead of the timing repairs

# The repair session sources the script that ECO_STRAIGHTEN names and calls its procedure
# straighten_runs, then routes globally the nets of every cell that it returns. At the top
# that procedure straightens the repeater runs that wander, moves the clock pins on a leaf
# that detours (eco_leaves.tcl) and delays the slice pins that the trunk reaches early
# (eco_slice_pins.tcl).
set here [file dirname [info script]]
source [file join $here straighten.tcl]
source [file join $here eco_leaves.tcl]
source [file join $here eco_slice_pins.tcl]
rename straighten_runs straighten_repeater_runs

proc straighten_runs {block} {
  return [lsort -unique [concat [straighten_repeater_runs $block] [move_clock_leaves $block] [delay_slice_pins $block]]]
}
