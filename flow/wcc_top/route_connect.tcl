# Before detailed routing

# The trunk, branch and delay buffers that the clock tree hooks place (cts_trunk.tcl,
# cts_balance.tcl) are marked do-not-touch, so that repair leaves them alone, and
# global_connect skips such cells (ODB-0383). top-route-2's sign-off found 243 of them with
# open VDD and VSS pins, so their supply pins are connected here, before the router reads
# the nets, and each cell is marked do-not-touch again.
set block [ord::get_db_block]
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set connected 0
foreach inst [$block getInsts] {
  dict for {name net} $supplies {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
    incr connected
  }
}

# Check that no supply pin is left open
set open 0
foreach inst [$block getInsts] {
  foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 920 "route_connect: $open supply pins are still on no net"
}
puts "route_connect: $connected supply pins connected, every cell's VDD and VSS pin is on its net"

# Check that the global route kept the trunk's nets on M6 and M7
# The router holds them there (grt_clock_layers.tcl), but a net rerouted
# incrementally after a repair loses that range: in top-route-6 the arm
# clock_band_east1 came out with 239 um of guides on M2 to M5 and 120 ps of
# wire delay at SS. A guide on M2 to M5 that spans more than one tile is
# routing rather than pin access; a slice pin's net may have a few um of it.
set dbu [$block getDbUnitsPerMicron]
set trunk_nets 0
set low_nets {}
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk|half|pair|slice_west|slice_east|branch|band_west|band_east)} [$net getName]]} {
    continue
  }
  incr trunk_nets
  set low 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M2 M3 M4 M5}} {
      continue
    }
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    if {$long > 1.5 * min([$box dx], [$box dy])} {
      incr low $long
    }
  }
  if {$low > 10 * $dbu} {
    lappend low_nets [format "%s (%.1f um)" [$net getName] [expr {$low / double($dbu)}]]
  }
}
if {$trunk_nets == 0} {
  utl::error FLW 922 "route_connect: no trunk net found"
}
if {[llength $low_nets]} {
  utl::error FLW 921 "route_connect: trunk nets globally routed below M6: [join $low_nets {, }]"
}
puts "route_connect: $trunk_nets trunk nets globally routed on M6 and M7"
