# mclk group balance

set block [ord::get_db_block]
if {![info exists ::env(WCC_SLICE_LATENCY_PS)] || ![string is double -strict $::env(WCC_SLICE_LATENCY_PS)]} {
  error "cts_balance: no slice latency; write the slice views of a routed slice first"
}
set slice_latency $::env(WCC_SLICE_LATENCY_PS)

# Estimate the clock wires as the trunk's: M6 and M7 at three times the width
# (grt_clock_layers.tcl), a third of the resistance of the single-width wire
# that the flow's estimate takes, at the same capacitance. At single width the
# estimate read the trunk about 50 ps slow, so the band's groups were delayed
# to a slice total that the routed slices never reached, and the band's
# registers ended 22 ps after the slices' latest (top-route-4). The band's own
# trees below its gates route on M2 to M4 and read a few ps fast this way.
set_wire_rc -clock -resistance [expr {(1.18619e-02 + 1.25311e-02) / 2 / 3}] \
  -capacitance [expr {(1.76146e-01 + 1.47030e-01) / 2}]
set ::clock_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::clock_delay_slow [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::clock_delay_count 0

# Return the early and late rise arrival of a pin at one corner, in ps
proc clock_arrivals {pin_name scene} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene " [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] != 2} {
    error "cts_balance: no single early and late arrival at $pin_name in $scene"
  }
  return $times
}

# Return the nominal rise arrival of a pin at one corner. The mean of the
# early and late arrival cancels the 5% derates, which also scale the
# slices' own latency.
proc nominal_arrival {pin_name scene} {
  lassign [clock_arrivals $pin_name $scene] early late
  return [expr {($early + $late) / 2}]
}

# Return the register clock pins below a clock net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[clock_sinks [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

# Put a chain of buffers between a root pin and its net, at a given place
proc add_delay {root steps x y} {
  set block [ord::get_db_block]
  set net [$root getNet]
  set arm $net
  set kept [$arm isDoNotTouch]
  $arm setDoNotTouch 0
  $root disconnect
  for {set k 0} {$k < $steps} {incr k} {
    set name "clock_delay[incr ::clock_delay_count]"
    set buffer [odb::dbInst_create $block $::clock_delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $root connect $net
  $arm setDoNotTouch $kept
}

# Take buffers out of the chain ahead of a root pin; return how many went
proc remove_delay {root steps} {
  set removed 0
  while {$removed < $steps} {
    set net [$root getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set kept [$input isDoNotTouch]
    $input setDoNotTouch 0
    $root disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $root connect $input
    $input setDoNotTouch $kept
    incr removed
  }
  return $removed
}

# Find the slice pins and the band groups. A group's root pin is the clock
# gate or cluster buffer input on one of the arms' feeders (cts_trunk.tcl).
set slice_pins {}
set slice_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    lappend slice_pins "[$inst getName]/mclk"
    lappend slice_iterms [$inst findITerm mclk]
  }
}
set groups {}
foreach net [$block getNets] {
  if {![string match clock_band_*_feed*_out [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      lappend groups [list $iterm [clock_sinks [$output getNet]]]
    }
  }
}
if {[llength $slice_pins] != 8 || ![llength $groups]} {
  error "cts_balance: found [llength $slice_pins] slice pins and [llength $groups] band groups; the trunk (cts_trunk.tcl) must be built first"
}
foreach group $groups {
  if {![llength [lindex $group 1]]} {
    error "cts_balance: no register below [[[lindex $group 0] getInst] getName]"
  }
}

# Return the chain of delay buffers ahead of a root pin, nearest first
proc delay_chain {root} {
  set chain {}
  set net [$root getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Return each group's mean arrival less the slices' total insertion, which is
# the latest slice pin plus the slice latency (WCC_SLICE_LATENCY_PS, nominal,
# at the slow corner). New delay buffers are legalized first, since a chain
# stacked on its root reads up to 14 ps faster than the placed one.
proc group_offsets {groups slice_pins slice_latency} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::slice_total [expr {[tcl::mathfunc::max {*}[lmap pin $slice_pins {nominal_arrival $pin slow}]] + $slice_latency}]
  set offsets {}
  foreach group $groups {
    lassign $group root sinks
    set arrivals [lmap pin $sinks {nominal_arrival $pin slow}]
    dict set offsets $root [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::slice_total}]
  }
  return $offsets
}

# Add or take away buffers ahead of each group that is more than 10 ps off
# the slices' total, and measure again. The buffer delay is learned from
# the previous round. Where a group is more than 20 ps late with no buffer
# left to take away, every slice pin gets the same chain, which raises the
# total. A group up to 20 ps late stays: the slices' total counts their mean
# register, and their latest register comes 57 ps after it (slice-route-9:
# 274.3 against 217.4 ps from the slice pin at SS), while a band group's
# registers lie within 23 ps of each other at the tree step, so such a group
# ends before the slices' latest register and raises neither the insertion
# delay nor the skew. On slice-route-9 with the limit at 10 ps, one group
# 10.9 ps late delayed all eight slice pins by a buffer (slice total 456.2 to
# 479.3 ps), and the band with them.
set late_limit 20.0
set step 14.0
set previous {}
for {set round 1} {$round <= 10} {incr round} {
  set offsets [group_offsets $groups $slice_pins $slice_latency]
  set changes {}
  set learned {}
  set late 0.0
  dict for {root off} $offsets {
    if {[dict exists $previous $root]} {
      lassign [dict get $previous $root] old_off steps
      lappend learned [expr {($off - $old_off) / $steps}]
    }
    if {abs($off) <= 10.0} {
      continue
    }
    set steps [expr {max(1, round(abs($off) / $step))}]
    if {$off < 0} {
      add_delay $root $steps {*}[[$root getInst] getLocation]
      dict set changes $root [list $off $steps]
      continue
    }

    # Take away only buffers that leave the group no more than 10 ps early. A group that
    # sits halfway between two chain lengths would otherwise swing between 10 ps late and
    # 10 ps early in every round (u_tap3's gate at +10.1 and -10.1 ps with a 20.2 ps
    # buffer in top-route-20's first tree step).
    set steps [expr {min($steps, int(floor(($off + 10.0) / $step)))}]
    if {$steps >= 1 && [remove_delay $root $steps]} {
      dict set changes $root [list $off [expr {-$steps}]]
    } elseif {$off > $late_limit} {
      set late [expr {max($late, $off)}]
    }
  }
  if {![dict size $changes] && $late > 0} {
    foreach iterm $slice_iterms {
      set driver [[$iterm getNet] getFirstOutput]
      add_delay $iterm [expr {max(1, round($late / $step))}] [[$iterm getBBox] xMin] \
        [lindex [[$driver getInst] getLocation] 1]
    }
    dict set changes slices $late
  }
  if {[llength $learned]} {
    set step [expr {max(4.0, [tcl::mathop::+ {*}$learned] / [llength $learned])}]
  }
  set worst [tcl::mathfunc::max {*}[lmap off [dict values $offsets] {expr {abs($off)}}]]
  puts [format "cts balance: round %d, slice total %.1f ps, worst group off by %.1f ps, %d changes, buffer %.1f ps" \
    $round $::slice_total $worst [dict size $changes] $step]
  if {![dict size $changes]} {
    break
  }
  set previous [dict remove $changes slices]
}
if {[dict size $changes]} {
  error "cts_balance: groups still more than 10 ps off the slice total after 10 rounds"
}

# Trim each group by swapping one delay buffer at a time between LVT and the
# slower RVT, while the swap, as learned from the previous round, brings the
# group nearer
set swap 5.0
for {set round 1} {$round <= 6} {incr round} {
  set swapped {}
  dict for {root off} $offsets {
    if {abs($off) <= 0.6 * $swap} {
      continue
    }
    set from [expr {$off < 0 ? $::clock_delay_master : $::clock_delay_slow}]
    set to [expr {$off < 0 ? $::clock_delay_slow : $::clock_delay_master}]
    foreach buffer [delay_chain $root] {
      if {[$buffer getMaster] eq $from} {
        $buffer swapMaster $to
        dict set swapped $root $off
        break
      }
    }
  }
  set offsets [group_offsets $groups $slice_pins $slice_latency]
  set learned [lmap {root off} $swapped {expr {abs([dict get $offsets $root] - $off)}}]
  if {[llength $learned]} {
    set swap [expr {[tcl::mathop::+ {*}$learned] / [llength $learned]}]
  }
  set worst [tcl::mathfunc::max {*}[lmap off [dict values $offsets] {expr {abs($off)}}]]
  puts [format "cts balance: trim %d, worst group off by %.1f ps, %d buffers swapped, swap %.1f ps" \
    $round $worst [dict size $swapped] $swap]
  if {![dict size $swapped]} {
    break
  }
}
dict for {root off} $offsets {
  puts [format "cts balance: %s %+.1f ps" [[$root getInst] getName] $off]
}

# Keep the chains as built through the repairs, and hold every cell of the
# trunk, arms, feeders, chains and clusters where it stands. In top-route-6
# the legalizing after the global-route stage's repairs moved one chain
# buffer by a row; the incremental global route that followed rerouted its
# arm net without the clock layer range (grt_clock_layers.tcl), on M2 to M5.
set held 0
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets "[$inst getName]_out"]
  }
  if {[regexp {^clock_(trunk|half|pair|slice_west|slice_east|branch|band_west|band_east|delay|cluster)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "cts balance: $held clock structure cells held in place"
puts "cts balance: $::clock_delay_count delay buffers made for [llength $groups] groups"

# Give the repairs that follow the flow's clock wire estimate again
set_wire_rc -clock -layers {M6 M7}
