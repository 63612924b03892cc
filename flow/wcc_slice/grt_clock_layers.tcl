# Slice clock routing layers

# Hold the clock nets between buffers to M5 and M6
# In slice-route-8 the root net, from clock_root_buffer at the mclk pin to the three band
# buffers and the macro buffer, routed 154 um at the minimum width, 37 um of it on M2 and M3.
# At SS its wire delay to clock_band1_buffer was 54.6 ps, with a 165 ps transition at that
# buffer's input and 51.3 ps through it: the root and band stages took 141.7 ps of the 309.4 ps
# from the slice pin to its latest register. The router applies the clock range to nets that
# drive no register, so the tree's leaf nets still reach their flops from M2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# Give the root and band nets three times the width and twice the spacing on M5 and M6
# A third of the resistance for at most half as much capacitance again. The deck forbids a
# width that is an even multiple of the layer's minimum (M5.W.3, M6.W.3), so the factor is odd.
create_ndr -name clock_root_rule -width {M5:M6 *3} -spacing {M5:M6 *2}
set root_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^clock_(root|band[0-9])$} [$net getName]] } {
    assign_ndr -ndr clock_root_rule -net [$net getName]
    incr root_nets
  }
}
if { $root_nets != 4 } {
  utl::error FLW 932 "clock layers: $root_nets root and band nets found, 4 expected"
}
puts "clock layers: $root_nets root and band nets on M5 and M6 at three times the width and twice the spacing"
