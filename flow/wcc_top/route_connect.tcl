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
