# Scan chain stitching

# The scan flops are chained by location after global placement. WCC_SCAN_CHAINS lists each
# chain as INDEX:CLOCK_PORT, and chain k runs from scan_in[k] to scan_out[k] through flops of
# that clock only, so no chain needs a lockup latch. The flops of one clock follow a serpentine
# through horizontal strips and are cut into that clock's chains in equal parts. SDFH has only
# QN, so each chain inverts at every flop. Within a clock the flops are taken one clock gate
# at a time, so that a shift path mostly joins two flops of one branch of the tree, whose skew
# is small, and the hold buffers stay few. The RTL ties the scan outputs low, and each tie is
# replaced by the last flop of its chain. A flop named by WCC_SCAN_NOT_LAST (a synchronizer's
# first stage) never ends a chain.

set block [ord::get_db_block]
set strip [expr { round(5.4 * [$block getDbUnitsPerMicron]) }]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV|ICG|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

# Find the clock gate that a clock pin hangs under, or free for the ungated flops
proc scan_clock_group { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return free
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return free
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if { $iterm == "NULL" } {
      return free
    }
  }
  return free
}

# Place a port buffer beside a port, from one net to another
proc scan_port_buffer { name bterm input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Read the chains
set chain_clock [dict create]
foreach entry $::env(WCC_SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict set chain_clock $index $clock
}
set not_last {}
if { [info exists ::env(WCC_SCAN_NOT_LAST)] } {
  set not_last $::env(WCC_SCAN_NOT_LAST)
}

# Collect the scan flops by clock, with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 911 "scan stitch: [$inst getName] is already stitched"
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 914 "scan stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $strip }]
  set key [expr { $row % 2 == 0 ? $x : -$x }]
  set group [scan_clock_group [$inst findITerm CLK]]
  dict lappend flops $clock [list $group $row $key [$inst getName] $inst]
}
foreach clock [dict keys $flops] {
  if { $clock ni [dict values $chain_clock] } {
    utl::error FLW 915 "scan stitch: flops on $clock, and no chain is given for it"
  }
}

# Stitch the chains of each clock
foreach clock [lsort -unique [dict values $chain_clock]] {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 912 "scan stitch: no scan flop on $clock"
  }
  set ordered [lsort -index 3 [dict get $flops $clock]]
  set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]]
  set count [llength $ordered]
  set indices [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
  set parts [llength $indices]

  set part 0
  foreach index $indices {
    set first [expr { $part * $count / $parts }]
    set last [expr { ($part + 1) * $count / $parts - 1 }]
    set chain [lrange $ordered $first $last]

    # Keep a synchronizer's first stage off the end of the chain
    set tail [lindex $chain end 3]
    foreach pattern $not_last {
      if { [string match $pattern $tail] && [llength $chain] > 1 } {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 913 "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
    }

    # Give scan_in its own net if synthesis left it open, and a port buffer
    # The port buffers were placed before the chains existed, so the chains bring their own.
    set port_net [$scan_in getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
    scan_port_buffer "scan_in_buffer$index" $scan_in $port_net $previous

    # Link the flops of the chain
    foreach flop $chain {
      set inst [lindex $flop 4]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Move scan_out from its tie to a port buffer at the end of the chain
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_port\[$index\]"]
    $scan_out connect $port_net
    scan_port_buffer "scan_out_buffer$index" $scan_out $previous $port_net
    if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
      set loads 0
      set ties {}
      foreach iterm [$tie_net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }

    puts "scan stitch: chain $index on $clock has [llength $chain] flops,\
      [lindex $chain 0 3] to [lindex $chain end 3]"
    incr part
  }
}
