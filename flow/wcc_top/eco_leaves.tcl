# Clock pins on a leaf that detours

# A register's clock pin whose slew at the slow corner is over ECO_CLOCK_SLEW (ps) moves to
# the nearest leaf buffer that hangs on the same parent net as its own leaf buffer, where that
# buffer is at least ECO_CLOCK_NEARER (um) nearer than its own. The two leaves carry the same
# clock, since their buffers share the parent net. In top-route-12 the band's horizontal
# tracks near slice 3 were full, so the leaf clknet_1_0__leaf_clock_cluster9_out ran from its
# buffer at x = 370 um up to the band's top edge and back to u_port0/launch_slice[3] at
# x = 396 um (104 um of M2 and M3 for a pin 26 um away), and sign-off read 78.0 ps of clock
# slew there at the typical corner; the sibling leaf's other nine loads lie within 3 um of it.
# The procedure returns the moved register and both leaf buffers, whose nets the repair
# session then routes again.

# The loads of a net that are register clock pins
proc leaf_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc move_clock_leaves {block} {
  if {![info exists ::env(ECO_CLOCK_SLEW)] || ![info exists ::env(ECO_CLOCK_NEARER)]} {
    utl::error FLW 940 "eco: ECO_CLOCK_SLEW and ECO_CLOCK_NEARER must be set for the clock leaf step"
  }
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}]
  set nearer [expr {$::env(ECO_CLOCK_NEARER) * $dbu}]

  # Register clock pins over the limit at any corner of the session
  set over {}
  set checked 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    incr checked
    # The property is in the user's time unit
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  if {$checked == 0} {
    utl::error FLW 941 "eco: no register clock pin found for the clock leaf step"
  }
  puts [format "eco: clock leaves: %d register clock pins, worst slew %.1f ps, %d over %s ps" \
    $checked [expr {$worst * 1e12}] [llength $over] $::env(ECO_CLOCK_SLEW)]

  set moved {}
  set unfixed 0
  foreach row $over {
    lassign $row pin slew
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 942 "eco: clock pin $name not found in the database"
    }
    set leaf [$iterm getNet]
    set driver [leaf_driver $leaf]
    set input [expr {$driver eq "" ? "" : [leaf_input [$driver getInst]]}]
    if {$input eq "" || [$input getNet] eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      puts [format "eco: clock leaves: %s at %.1f ps is not on a buffered leaf, left" $name [expr {$slew * 1e12}]]
      incr unfixed
      continue
    }

    # The leaf buffers on the same parent net that drive register clock pins
    set here [leaf_point $iterm]
    set own [leaf_distance $here [leaf_point $driver]]
    set best ""
    foreach sibling [[$input getNet] getITerms] {
      set inst [$sibling getInst]
      if {$inst eq [$driver getInst] || ![$sibling isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach each [$inst getITerms] {
        if {[$each isOutputSignal]} {
          set output $each
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL" || [llength [leaf_clock_pins [$output getNet]]] == 0} {
        continue
      }
      set distance [leaf_distance $here [leaf_point $output]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $output]
      }
    }
    if {$best eq "" || $own - [lindex $best 0] < $nearer} {
      puts [format "eco: clock leaves: %s at %.1f ps, %.1f um from its leaf buffer, has no leaf nearer by %s um, left" \
        $name [expr {$slew * 1e12}] [expr {$own / double($dbu)}] $::env(ECO_CLOCK_NEARER)]
      incr unfixed
      continue
    }

    # Move the pin, with the nets' do-not-touch marks lifted for the change
    lassign $best distance output
    set target [$output getNet]
    set marks [list [$leaf isDoNotTouch] [$target isDoNotTouch]]
    $leaf setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $leaf setDoNotTouch [lindex $marks 0]
    $target setDoNotTouch [lindex $marks 1]
    lappend moved [$iterm getInst] [$driver getInst] [$output getInst]
    puts [format "eco: clock leaves: %s at %.1f ps moved from %s (%.1f um) to %s (%.1f um)" $name \
      [expr {$slew * 1e12}] [$leaf getName] [expr {$own / double($dbu)}] [$target getName] \
      [expr {$distance / double($dbu)}]]
  }
  puts "eco: clock leaves: [expr {[llength $moved] / 3}] pins moved, $unfixed left over the limit"
  return [lsort -unique $moved]
}
