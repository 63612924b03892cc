# Slice clock tree setup

# Estimate clock wires on M5, which the tree's trunks use, rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set clock_net [[$block findBTerm mclk] getNet]

# Take the macros off the tree
# The tree builder would balance them with the flops, but their inputs need 50 ps of hold,
# so they are hung on an earlier tap after the tree is built (cts_repair.tcl).
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Gather the free flops of each third of the slice under one buffer at their centre
# One root for all 1,070 free flops gave the deepest tree of the slice in slice-route-5.
set core [$block getCoreArea]
set third [expr { [$core dy] / 3 }]
set free_nets {}
for { set band 0 } { $band < 3 } { incr band } {
  set x_sum 0
  set y_sum 0
  set free {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { min(2, ($y - [$core yMin]) / $third) != $band } {
      continue
    }
    incr x_sum $x
    incr y_sum $y
    lappend free $iterm
  }
  if { [llength $free] == 0 } {
    continue
  }
  set free_net [odb::dbNet_create $block clock_free$band]
  $free_net setSigType CLOCK
  set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_free_root$band]
  $free_buffer setLocation [expr { $x_sum / [llength $free] }] [expr { $y_sum / [llength $free] }]
  $free_buffer setPlacementStatus PLACED
  [$free_buffer findITerm A] connect $clock_net
  [$free_buffer findITerm Y] connect $free_net
  foreach iterm $free {
    $iterm disconnect
    $iterm connect $free_net
  }
  lappend free_nets [$free_net getName]
  puts "clock tree: [llength $free] free flops under clock_free_root$band"
}
global_connect

# Build the top level by hand
# A root buffer at the pin feeds one buffer for each third of the slice's height, and each of
# those drives the clock gates and the free root in its third. Two stages before the gates
# keep the insertion delay low. The tree step then builds only the trees below them.
set pin_box [[$block findBTerm mclk] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { [$pin_box yMax] }]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
$root setLocation $pin_x [expr { $pin_y + 1350 }]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set sinks {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm getInst] != $root } {
    lappend sinks $iterm
  }
}
for { set band 0 } { $band < 3 } { incr band } {
  set members {}
  set x_sum 0
  set y_sum 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if { min(2, ($y - [$core yMin]) / $third) == $band } {
      lappend members $iterm
      incr x_sum $x
      incr y_sum $y
    }
  }
  if { [llength $members] == 0 } {
    continue
  }
  set net [odb::dbNet_create $block clock_band$band]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_band${band}_buffer]
  $buffer setLocation [expr { $x_sum / [llength $members] }] [expr { $y_sum / [llength $members] }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock tree: band $band drives [llength $members] gates and roots"
}
global_connect

# Let the tree step build the trees under the clock gates and the free root
set leaf_nets $free_nets
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# In slice-route-4 a BUFx24 leaf driving 30 flops over 25 x 11 um gave 74.7 ps of clock slew
# at TT after routing (the limit is 60 ps), so a leaf takes at most 20 sinks.
# The leaves are BUFx12, whose input takes half the capacitance of a BUFx24's. With BUFx24
# leaves, one tree buffer drove up to 19 of them, and its far leaves came 40 ps late.
# Without dummy loads, so that every cell the tree step adds drives a register. The repair
# step delays the early leaves instead (cts_repair.tcl).
set ::env(CTS_ARGS) [list -clk_nets [join $leaf_nets " "] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 20 -sink_clustering_max_diameter 50 -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
