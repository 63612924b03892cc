# Repeater runs that wander

# A run is a chain of single-load buffers from a logic driver to one logic load. Where the
# chain is more than 100 um and half again longer than the straight line between its ends,
# its buffers are spread evenly along that line. taps.tcl spreads each tap's cells over its
# slice after global placement, but the buffers that the placer's timing repair added are
# top-level cells and stay where the tap was. In top-route-5 that left 1,051 such runs, 206 mm
# of wire in all, most of them from a tap's logic to the slice pin beside it by way of a
# buffer up to 100 um away, and the worst setup path ran 436 um out of its way.
proc buffer_run_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $loads 0]
}

proc is_repeater {inst} {
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc straighten_runs {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set runs 0
  set saved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_pin $iterm
      }
    }
    if {$driver eq "" || [is_repeater $driver]} {
      continue
    }

    # Follow the chain of single-load repeaters
    set chain {}
    set load [buffer_run_load $net]
    while {$load ne "" && [is_repeater [$load getInst]] && [llength $chain] < 64} {
      lappend chain [$load getInst]
      set next [output_net [$load getInst]]
      if {$next eq "NULL"} {
        set load ""
        break
      }
      set load [buffer_run_load $next]
    }
    if {$load eq "" || [llength $chain] == 0 || [is_repeater [$load getInst]]} {
      continue
    }

    # Compare the chain's length with the straight line
    set points [list [pin_point $driver_pin]]
    foreach inst $chain {
      lappend points [centre $inst]
    }
    lappend points [pin_point $load]
    set length 0
    for {set k 1} {$k < [llength $points]} {incr k} {
      incr length [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]
    }
    set direct [distance [lindex $points 0] [lindex $points end]]
    if {$length - $direct < 100 * $dbu || $length < 1.5 * $direct} {
      continue
    }

    # Spread the chain along the line
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set count [llength $chain]
    set k 0
    foreach inst $chain {
      incr k
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {round($x0 + ($x1 - $x0) * double($k) / ($count + 1) - $width / 2)}]
      set y [expr {round($y0 + ($y1 - $y0) * double($k) / ($count + 1) - $height / 2)}]
      $inst setLocation $x $y
      lappend moved $inst
    }
    incr runs
    incr saved [expr {$length - $direct}]
    puts [format "eco: straightened %s -> %s, %d repeaters, %.1f um of %.1f um saved" \
      [$driver getName] [[$load getInst] getName] $count [expr {($length - $direct) / double($dbu)}] \
      [expr {$length / double($dbu)}]]
  }
  puts [format "eco: %d repeater runs straightened, %.1f um of wire saved" $runs [expr {$saved / double($dbu)}]]
  return $moved
}
