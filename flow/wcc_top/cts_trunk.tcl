# mclk trunk and band branches

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set ::clock_trunk(block) $block
set ::clock_trunk(site) [expr {round(0.054 * $dbu)}]
set ::clock_trunk(cells) {}
set ::clock_trunk(repeater) [$db findMaster BUFx12f_ASAP7_75t_L]

# Repeat the trunk every 210 um at most. At single width on M6 and M7, 140 um
# was within 2 ps of the fastest spacing tried over the 770 um to the farthest
# slice pin. The trunk now routes at double width (grt_clock_layers.tcl), which
# halves its resistance, and the best spacing grows with the square root of
# that, to about 200 um. 210 um is the shortest spacing that reaches the middle
# of the row (408 um) in two segments and each half (206 um) in one, so every
# slice pin sits behind five repeaters in place of seven.
set ::clock_trunk(spacing) [expr {round(210.0 * $dbu)}]

# Place one buffer on the site grid and drive a new clock net from it
proc clock_buffer {name master x y input} {
  set site $::clock_trunk(site)
  set inst [odb::dbInst_create $::clock_trunk(block) $master $name]
  $inst setLocation [expr {($x / $site) * $site}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::clock_trunk(block) "${name}_out"]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  lappend ::clock_trunk(cells) $name
  return $output
}

# Drive a wire from one point to another, with a buffer at its start and
# repeaters no more than the spacing apart, and return the net at its end.
# With at_end set, the buffers stand at the end of each segment instead, so
# that the net from the last one is short.
proc clock_line {name input x0 y0 x1 y1 {at_end 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $::clock_trunk(spacing))))}]
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set step [expr {$k + $at_end}]
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set net [clock_buffer "${name}_[expr {$k + 1}]" $::clock_trunk(repeater) $x $y $net]
  }
  return $net
}

# Return the supply straps of one layer as {low high} spans across their
# direction, for straps that overlap a window
proc strap_spans {layer_name xlo ylo xhi yhi} {
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$::clock_trunk(block) findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMax] <= $xlo || [$box xMin] >= $xhi || [$box yMax] <= $ylo || [$box yMin] >= $yhi} {
          continue
        }
        if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

# Return the site-grid coordinate between lo and hi that lies farthest from
# every span. The trunk's wide, double-spaced wires need several free tracks:
# in top-route-4 the global router put two branches on M7 over a supply strap
# in their channel and the trunk on M6 over the clock channel's strap pair, and
# the detailed router, finding no room there, took them down to M3 and M4.
proc clear_coordinate {lo hi spans} {
  set best $lo
  set best_gap -1
  set site $::clock_trunk(site)
  for {set c [expr {($lo / $site + 1) * $site}]} {$c < $hi} {incr c $site} {
    set gap [expr {min($c - $lo, $hi - $c)}]
    foreach span $spans {
      lassign $span a b
      set gap [expr {min($gap, $c < $a ? $a - $c : ($c > $b ? $c - $b : 0))}]
    }
    if {$gap > $best_gap} {
      set best $c
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# Find the clock net and the slices' clock pins, west to east
set clock_net [[$block findBTerm mclk] getNet]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set pins {}
foreach entry $slices {
  set iterm [[lindex $entry 1] findITerm mclk]
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}

# Take every sink off the port net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Put the trunk on the middle row of the clock channel, the half and pair
# buffers three rows above it and the slice buffers three rows above those,
# so that each level's run along the channel has a global-route row (0.57 um)
# of its own. A net whose driver and loads stand on different rows may run
# along either: the half nets have both ends on their row, the trunk's nets
# and the pair nets ran along their driver's row in top-route-13's first
# global route, and the one net that took its loads' row (clock_half1_1's,
# onto the pairs' row beside clock_pair2_1's over 152 um) now has its loads
# on its own row. On one row, as in top-route-12, the net from clock_trunk_2
# to the middle and the half net back west ran side by side over 204 um,
# with clock_pair1_1's net beside them over 54 um; the detailed router
# stepped them between tracks through M4 and M5 at a dozen places, 28.6 and
# 11.9 um in all, and in top-route-16 again (22.6 and 16.0 um), which put the
# slice pins 10 to 18 ps later than top-route-15's router, which fitted the
# three. top-route-13's detailed route kept every net of the channel on M6
# with these rows (0.5 um below it at most). Check that no M6 supply strap lies near the three rows
# (pdn.tcl puts the channel's M6 pair at the channel's foot), and that the
# slice buffers' row leaves one row for the branches' first buffers below
# the slices.
set slice_bottom [[[lindex $slices 0 1] getBBox] yMin]
set rows [expr {($slice_bottom - [$core yMin]) / $row_height}]
set trunk_y [expr {[$core yMin] + ($rows / 2) * $row_height}]
set half_y [expr {$trunk_y + 3 * $row_height}]
set pair_y [expr {$half_y + 3 * $row_height}]
if {$pair_y + 2 * $row_height > $slice_bottom} {
  utl::error FLW 934 "clock trunk: the clock channel ([expr {$rows}] rows) has no room for the pairs' row\
    and the branches' row below the slices"
}
foreach span [strap_spans M6 [$core xMin] [$core yMin] [$core xMax] $slice_bottom] {
  lassign $span a b
  foreach row_y [list $trunk_y $half_y $pair_y] {
    if {$b > $row_y - $row_height && $a < $row_y + 2 * $row_height} {
      utl::error FLW 932 "clock trunk: an M6 supply strap ([expr {$a / double($dbu)}] to\
        [expr {$b / double($dbu)}] um) lies within a row of the clock row at [expr {$row_y / double($dbu)}] um"
    }
  }
}

# Run the trunk from the corner to the middle of the row
set pin_x [lmap pin $pins {lindex $pin 0}]
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set centre_net [clock_line clock_trunk $clock_net [$core xMin] $trunk_y $middle $trunk_y]

# Split it into halves, slice pairs and slices, with a buffer for every
# branch, and send a branch from each pair node up the channel between the
# pair to the band's second row
set slice_top [[[lindex $slices 0 1] getBBox] yMax]
set band_y [expr {$slice_top + $row_height}]
set branches {}
foreach half {0 1} {
  set half_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex $half_pins 0 0] + [lindex $half_pins end 0]) / 2}]
  set half_net [clock_line clock_half$half $centre_net $middle $half_y $half_x $half_y]
  foreach pair {0 1} {
    set index [expr {2 * $half + $pair}]
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $pair_pins 0 0] + [lindex $pair_pins 1 0]) / 2}]
    set pair_net [clock_line clock_pair$index $half_net $half_x $half_y $pair_x $half_y]
    # Each slice's buffer stands under its pin, so that the pair net, which
    # the router holds to M6 and M7, carries the run along the channel, and
    # the net into the slice pin, which it routes as a leaf on any layer, is
    # a few um long. In top-route-4 the buffers stood at the pair node and
    # the 52 um to each pin ran on M4.
    foreach pin $pair_pins side {west east} {
      set slice_net [clock_line clock_slice_$side$index $pair_net $pair_x $pair_y [lindex $pin 0] $pair_y 1]
      [lindex $pin 1] connect $slice_net
    }
    # The branch runs up the channel on M7 where the channel is farthest from
    # the supply straps
    set west_box [[lindex $slices [expr {2 * $index}] 1] getBBox]
    set east_box [[lindex $slices [expr {2 * $index + 1}] 1] getBBox]
    set channel_lo [expr {[$west_box xMax] + round(1.0 * $dbu)}]
    set channel_hi [expr {[$east_box xMin] - round(1.0 * $dbu)}]
    lassign [clear_coordinate $channel_lo $channel_hi \
      [strap_spans M7 $channel_lo $slice_bottom $channel_hi $slice_top]] branch_x gap
    if {$gap < round(1.0 * $dbu)} {
      utl::error FLW 933 "clock trunk: channel $index has no M7 room 1 um clear of the supply straps"
    }
    puts [format "clock trunk: branch %d at x = %.3f um, %.3f um from the nearest M7 strap" \
      $index [expr {$branch_x / double($dbu)}] [expr {$gap / double($dbu)}]]
    set branch_net [clock_line clock_branch$index $pair_net $branch_x [expr {$pair_y + $row_height}] \
      $branch_x $band_y]
    lappend branches [list $branch_x $branch_net $index]
  }
}

# Sort the band's sinks into clock gates and free-running registers
set gates {}
set registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "wcc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match ICG* $master]} {
    # The tree builder moves each clock gate to the middle of the registers it
    # clocks. In top-route-11 the gates of u_port1 went from x = 405 um to 429
    # to 434 um and u_tap0's from 88 to 47 um, so a gate given to its nearest
    # arm here could end up nearer the other one, and feeders of neighbouring
    # arms crossed over 20 um of the band. A gate is placed here by its
    # registers' centroid, where that step puts it.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      incr sum_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      incr sum_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      incr count
    }
    if {$count} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    lappend gates [list $x $y $iterm]
  } else {
    lappend registers [list $x $y $iterm]
  }
}

# Return the branch nearest to x, as an index into branches, and the side
proc nearest_arm {branches x} {
  set best 0
  for {set k 1} {$k < [llength $branches]} {incr k} {
    if {abs([lindex $branches $k 0] - $x) < abs([lindex $branches $best 0] - $x)} {
      set best $k
    }
  }
  return [list $best [expr {$x < [lindex $branches $best 0] ? "west" : "east"}]]
}

# Group the free-running registers in runs at most 40 um wide on one arm,
# and give each run a buffer at its centre
set cluster_width [expr {round(40.0 * $dbu)}]
set cluster_master [$db findMaster BUFx4f_ASAP7_75t_L]
set roots {}
set run {}
set cluster_nets {}
foreach register [concat [lsort -integer -index 0 $registers] {{}}] {
  if {[llength $run]} {
    set arm [nearest_arm $branches [lindex $run 0 0]]
    set close_run [expr {![llength $register]
      || [lindex $register 0] - [lindex $run 0 0] > $cluster_width
      || [nearest_arm $branches [lindex $register 0]] ne $arm}]
    if {$close_run} {
      set count [llength $run]
      set x [expr {round([tcl::mathop::+ {*}[lmap r $run {lindex $r 0}]] / double($count))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap r $run {lindex $r 1}]] / double($count))}]
      set name "clock_cluster[llength $cluster_nets]"
      set inst [odb::dbInst_create $block $cluster_master $name]
      $inst setLocation [expr {($x / $::clock_trunk(site)) * $::clock_trunk(site)}] \
        [expr {($y / $row_height) * $row_height}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_out"]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      foreach r $run {
        [lindex $r 2] connect $net
      }
      lappend cluster_nets "${name}_out"
      lappend roots [list $x $y [$inst findITerm A]]
      set run {}
    }
  }
  if {[llength $register]} {
    lappend run $register
  }
}
lappend roots {*}$gates

# Drive each arm from a buffer at the foot of the band, and give every bunch
# of gates and cluster buffers on its nearest arm a feeder of its own beside
# the arm buffer, whose net runs to that bunch alone. In top-route-6 the arm
# clock_band_east1 drove eleven groups over 120 by 30 um on one net: its
# loads saw up to 358 ps of slew and 120 ps of wire delay at SS, so the
# stream ports' registers were clocked last and missed hold at FF by up to
# 81 ps. The arm net is now a few um long, and each feeder's net is a single
# run on M6 and M7 under the trunk's rule.
# Roots within 12 um of a bunch's first one, west to east, share its feeder
# (ten at most), and the bunch goes to the arm nearest its centroid. In
# top-route-11 every root had a feeder of its own: the eight flush queue entry
# gates, within 4 um of each other, had eight feeders running 100 um side by
# side on M6, and thirteen feeders crowded into 1.2 um of the band's M6 near
# x = 420 um, where the detailed router moved two of them onto M4 and M5 in
# places. The delay chains of the balance step still stand at each root.
# An arm's feeders stand 12 sites (0.648 um) apart, away from the channel, so that each
# feeder's vertical run on M7 has a global-route column (0.57 um) of its own. At one x, as in
# top-route-10, up to four feeders shared a column that holds three wires at the rule's
# 0.16 um pitch, and the detailed router took five of them partly onto M5.
set bunch_reach [expr {round(12.0 * $dbu)}]
set bunch_size 10
set bunches {}
set left [lsort -integer -index 0 $roots]
while {[llength $left]} {
  lassign [lindex $left 0] x0 y0
  set bunch {}
  set rest {}
  foreach root $left {
    if {[llength $bunch] < $bunch_size && [lindex $root 0] - $x0 <= $bunch_reach
        && abs([lindex $root 1] - $y0) <= $bunch_reach} {
      lappend bunch $root
    } else {
      lappend rest $root
    }
  }
  lappend bunches $bunch
  set left $rest
}
set feeder_master [$db findMaster BUFx4f_ASAP7_75t_L]
set feeder_step [expr {12 * $::clock_trunk(site)}]
set arms {}
set arm_feeders {}
set feeders 0
foreach bunch $bunches {
  set centre [expr {round([tcl::mathop::+ {*}[lmap root $bunch {lindex $root 0}]] / double([llength $bunch]))}]
  lassign [nearest_arm $branches $centre] index side
  lassign [lindex $branches $index] arm_x branch_net branch
  set offset [expr {$side eq "west" ? -2 * $::clock_trunk(site) : 20 * $::clock_trunk(site)}]
  set arm_x [expr {$arm_x + $offset}]
  if {![dict exists $arms $branch$side]} {
    dict set arms $branch$side [clock_buffer clock_band_$side$branch $::clock_trunk(repeater) \
      $arm_x $band_y $branch_net]
    dict set arm_feeders $branch$side 0
  }
  set rank [dict get $arm_feeders $branch$side]
  dict incr arm_feeders $branch$side
  set feeder_x [expr {$arm_x + ($side eq "west" ? -1 : 1) * $rank * $feeder_step}]
  set feeder_y [expr {$band_y + (1 + [incr feeders] % 2) * $row_height}]
  set feed_net [clock_buffer clock_band_$side${branch}_feed$feeders $feeder_master \
    $feeder_x $feeder_y [dict get $arms $branch$side]]
  foreach root $bunch {
    [lindex $root 2] connect $feed_net
  }
}

# Keep the trunk, branches and arms as built through the tree builder and
# the repairs. The step after the tree delays each gate and cluster to the
# slices' total insertion (cts_balance.tcl).
foreach name $::clock_trunk(cells) {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets "${name}_out"]
}

# Let the tree builder clock the registers below every gate and cluster
# buffer, and hclk as a whole. Without dummy loads, so that every cell it
# adds drives a register.
set tree_nets $cluster_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
# The tree builder splits its net list at spaces and looks each name up as it
# is written in the database, so the list goes in as one plain string. Its
# long-wire repair is left off, because it would split the trunk's 210 um
# segments, which are kept as built and sized for the double-width wire.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -dont_use_dummy_load -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
puts "clock trunk: [llength $::clock_trunk(cells)] trunk buffers, [llength $cluster_nets] register clusters,\
  [llength $gates] clock gates on [dict size $arms] band arms with $feeders feeders, tree built on [llength $tree_nets] nets"
