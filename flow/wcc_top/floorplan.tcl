# wcc_top floorplan

set floorplan_dir [file dirname [info script]]

# Place the slice row, then the pins that follow it
source [file join $floorplan_dir slices.tcl]
source [file join $floorplan_dir pins.tcl]
