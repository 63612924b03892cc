# Power grid clean-up on the routed database

# pdngen repairs "channels": where an M6 strap runs on past the last M7 strap that could take
# it up, it adds M7 straps in the gap. At the core's east and west ends the gap between the
# edge slices' grid halo and the core edge is about 0.3 um wide, so the straps there are of
# minimum width (32 nm), 1.4 um from the M6 pair in the clock channel up to the band's lowest
# M6 pair. A V7 array to the M8 strap above lands at each end of such a strap with 4 to 8 nm
# of M7 beyond its last cut, and sign-off's DRC marks V7.M7.EN.1 there (top-route-7: two
# markers, at (816.91, 142.44) and (816.98, 1.80)). The M6 straps that they serve are fed by
# the regular M7 straps along their length, so these straps and their V6 and V7 arrays are
# taken out. Only metal goes, so no route can break a rule by it.

# Take out every M7 strap narrower than the grid's narrowest (0.288 um) and the vias on it
proc trim_narrow_straps {block} {
  set tech [[$block getDataBase] getTech]
  set least [expr {round(0.288 * [$tech getDbUnitsPerMicron])}]
  set removed {}
  set doomed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        if {$width >= $least} {
          continue
        }
        lappend removed [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "eco_grid: [$net getName] M7 strap ($width nm wide) at [$box xMin] [$box yMin] [$box xMax] [$box yMax] taken out"
        lappend doomed $box
      }
    }
  }

  # Take out the V6 and V7 arrays that lie on a removed strap
  set straps [llength $doomed]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M7" ni $layers} {
          continue
        }
        foreach strap $removed {
          lassign $strap name x0 y0 x1 y1
          if {$name ne [$net getName]} {
            continue
          }
          # A via on the strap overlaps it
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend doomed $box
            break
          }
        }
      }
    }
  }
  # Destroy the boxes once no list of them is being walked
  set vias [expr {[llength $doomed] - $straps}]
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  puts "eco_grid: $straps narrow M7 straps and $vias via arrays on them taken out"
  return $straps
}
