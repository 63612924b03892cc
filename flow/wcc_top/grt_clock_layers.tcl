# Clock routing layers

# Hold the clock nets between buffers to M6 and M7
# The installed flow does not read MIN_CLK_ROUTING_LAYER, so in top-route-3 the router took
# 203 um of the trunk onto M4 and the east slice branches onto M2, where the trunk's
# delay had been derived for M6 and M7. The router applies the clock range to nets that
# drive no register, so the tree's leaf nets still reach their flops from M2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Give the trunk and its branches three times the width and twice the spacing on M6 and M7
# This takes the trunk's wire resistance to a third over the 770 um to the farthest slice.
# The deck forbids a width that is an even multiple of the layer's minimum (M6.W.3, M7.W.3),
# which the double width of top-route-4 broke at 59 jogs, so the factor is odd.
create_ndr -name clock_trunk_rule -width {M6:M7 *3} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^clock_(trunk|half|pair|slice_west|slice_east|branch|band_west|band_east)} [$net getName]] } {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
if { $trunk_nets == 0 } {
  utl::error FLW 931 "clock layers: no trunk net found"
}
puts "clock layers: $trunk_nets trunk nets on M6 and M7 at three times the width and twice the spacing"
