# After global placement

set hook_dir [file dirname [info script]]

# Pull the taps over their slices, then stitch the top's scan chains by location
source [file join $hook_dir taps.tcl]
source [file join $hook_dir scan_chains.tcl]

# Bring the placer's buffers along with the taps
source [file join $hook_dir straighten.tcl]
straighten_runs $block

# Estimate the wires again, since the stitch changed nets behind the resizer's
# back and insert_buffer refuses stale parasitics (EST-0104). Then buffer the test controls.
estimate_parasitics -placement
source [file join $hook_dir control_buffers.tcl]
