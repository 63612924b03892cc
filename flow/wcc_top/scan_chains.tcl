# Top scan chains

# The top's own scan flops form chains 32 to 34 on mclk and chain 35 on hclk, so that no
# chain mixes clocks. Chains 0 to 31 belong to the slices and are stitched inside them.
# Each clock's flops are ordered along a serpentine through 5.4 um strips and cut into
# chains of equal length. SDFH has only QN, so every chain inverts at each flop.

# The procedures below share the block, and ORFS sources this file inside a procedure.
global block
set block [ord::get_db_block]
set strip [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set chains_of {mclk {32 33 34} hclk {35}}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock and place along the serpentine
set flops [dict create mclk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan chains: [$inst getName] is already stitched"
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan chains: [$inst getName] is clocked by no top clock port ($clock)"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  dict lappend flops $clock [list $row $key [$inst getName] $inst]
}

# Place a buffer beside a port, from one net to another. The flow buffers the ports before
# this hook runs, when the top's scan ports still meet nothing or a tie, so the chains bring
# their own port buffers.
proc scan_port_buffer {name bterm input output} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Stitch one chain from scan_in to scan_out through the given flops
proc stitch {chain members} {
  global block
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  scan_port_buffer "scan_in_${chain}_buffer" $scan_in $port_net $previous
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move scan_out from its tie cell to the last flop, and drop the tie once it drives nothing
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $scan_out connect $out_net
  scan_port_buffer "scan_out_${chain}_buffer" $scan_out $previous $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chains: chain $chain has [llength $members] flops,\
    [lindex $members 0 2] to [lindex $members end 2]"
}

# Cut each clock's serpentine into its chains. A chain may not end on the first stage of
# a synchronizer, which the crossing check refuses, so such an end swaps with its neighbour.
dict for {clock chains} $chains_of {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $clock]]]]
  set count [llength $ordered]
  if {$count < [llength $chains]} {
    error "scan chains: $count $clock scan flops for [llength $chains] chains"
  }
  set part 0
  foreach chain $chains {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    set members [lrange $ordered $first $last]
    set end [expr {[llength $members] - 1}]
    if {[string match *sync.meta* [lindex $members $end 2]]} {
      set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
    }
    stitch $chain $members
    incr part
  }
}
