# mclk tree report

set block [ord::get_db_block]
set slice_latency [expr {[info exists ::env(WCC_SLICE_LATENCY_PS)] ? double($::env(WCC_SLICE_LATENCY_PS)) : 230.0}]
sta::worst_slack_cmd max

# Report each slice pin
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    lappend slice_pins "[$inst getName]/mclk"
  }
}
foreach pin [lsort -dictionary $slice_pins] {
  set line "cts report: $pin"
  foreach scene {slow fast} {
    lassign [clock_arrivals $pin $scene] early late
    append line [format " %s early %.1f late %.1f ps," $scene $early $late]
  }
  puts [string trimright $line ,]
}

# Report the top's mclk registers at each corner, and their worst clock slew
set registers {}
foreach net [$block getNets] {
  if {[string match clock_band_* [$net getName]]} {
    lappend registers {*}[clock_sinks $net]
  }
}
foreach scene {slow fast} {
  set early {}
  set late {}
  foreach pin $registers {
    lassign [clock_arrivals $pin $scene] low high
    lappend early $low
    lappend late $high
  }
  set nominal [lmap low $early high $late {expr {($low + $high) / 2}}]
  puts [format "cts report: %d band registers %s, early %.1f to %.1f, late %.1f to %.1f, nominal %.1f to %.1f (mean %.1f) ps" \
    [llength $registers] $scene [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] \
    [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]]
  if {$scene eq "slow"} {
    set band_low [tcl::mathfunc::min {*}$nominal]
    set band_high [tcl::mathfunc::max {*}$nominal]
  }
}
set slews [lmap pin $registers {get_property [get_pins $pin] slew_max}]
puts [format "cts report: band register clock slew at most %.1f ps" [tcl::mathfunc::max {*}$slews]]

# Report the slices' registers at the slice latency, scaled by the derate
# like the path to the pin, and the spread of both levels together
set slice_late [tcl::mathfunc::max {*}[lmap pin $slice_pins {lindex [clock_arrivals $pin slow] 1}]]
set slice_nominal [tcl::mathfunc::max {*}[lmap pin $slice_pins {nominal_arrival $pin slow}]]
set slice_total [expr {$slice_nominal + $slice_latency}]
puts [format "cts report: slice registers at slow about %.1f ps nominal, %.1f ps late (pin %.1f plus %.1f)" \
  $slice_total [expr {$slice_late + 1.05 * $slice_latency}] $slice_late [expr {1.05 * $slice_latency}]]
puts [format "cts report: both levels at slow, nominal %.1f to %.1f ps, %.1f ps apart, not counting the spread inside the slice" \
  [expr {min($band_low, $slice_total)}] [expr {max($band_high, $slice_total)}] \
  [expr {max($band_high, $slice_total) - min($band_low, $slice_total)}]]

# Report the hclk registers
set hclk_registers [clock_sinks [[$block findBTerm hclk] getNet]]
foreach scene {slow fast} {
  set nominal [lmap pin $hclk_registers {nominal_arrival $pin $scene}]
  puts [format "cts report: %d hclk registers %s, nominal %.1f to %.1f ps" [llength $nominal] $scene \
    [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal]]
}

# Report the clock cells and the slack at each corner
set counts {}
foreach inst [$block getInsts] {
  foreach prefix {clock_trunk clock_half clock_pair clock_slice clock_branch clock_band clock_cluster clock_delay clkbuf hold} {
    if {[string match $prefix* [$inst getName]]} {
      dict incr counts $prefix
    }
  }
}
puts "cts report: cells $counts"
foreach scene {slow fast} {
  foreach side {max min} {
    puts [format "cts report: %s %s worst slack %.1f ps, total %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]]
  }
}
