# After the clock tree

set hook_dir [file dirname [info script]]

# Delay the band's groups to the slices' total insertion
source [file join $hook_dir cts_balance.tcl]

# Read the constraints again, so that the port budgets count from the built
# tree's mean arrival, then repair setup and hold and legalize
set ::clock_tree_built 1
source $::env(WCC_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
source [file join $hook_dir cts_report.tcl]
