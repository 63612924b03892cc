# Slice clock tree setup

# Estimate clock wires on M5, which the tree's trunks use, rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the macros off the tree
# The tree builder would balance them with the flops, but their inputs need 50 ps of hold,
# so they are hung on an earlier tap after the tree is built (cts_repair.tcl).
global wcc_macro_clock_pins
set wcc_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend wcc_macro_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
puts "clock tree: [llength $wcc_macro_clock_pins] macro clock pins taken off the tree"

# Cluster the leaves wider than the default
# Clusters of 30 flops within 50 um left two levels under each clock gate, and the free
# flops need fewer delay buffers to match them.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
