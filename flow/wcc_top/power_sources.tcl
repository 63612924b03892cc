# Supply feed points

# Usage: make run RUN_SCRIPT=flow/wcc_top/power_sources.tcl, after the power grid.
# The block sits under a flip-chip bump array of 40 um pitch in both directions,
# with VDD and VSS bumps alternating like a chessboard, so each rail has a bump
# every 40 um along a diagonal. A bump's 16 um pad lands on the M9 straps below
# it, and every strap of the pad's net under the pad gets a feed point at each
# 4 um along the pad. The points are printed as the power.sources lines of the
# sign-off configuration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round(40.0 * $dbu)}]
set pad [expr {round(16.0 * $dbu)}]
set step [expr {round(4.0 * $dbu)}]

# Collect the M9 straps of each supply net
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Walk the bump array and drop feed points on the straps under each pad
set points [dict create VDD {} VSS {}]
set columns [expr {[$die dx] / $pitch}]
set rows [expr {[$die dy] / $pitch}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$x0 + $column * $pitch}]
    set bump_y [expr {$y0 + $row * $pitch}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap lx ly ux uy
      set strap_x [expr {($lx + $ux) / 2}]
      if {abs($strap_x - $bump_x) > $pad / 2} {
        continue
      }
      for {set y [expr {$bump_y - $pad / 2}]} {$y <= $bump_y + $pad / 2} {incr y $step} {
        if {$y >= $ly && $y <= $uy} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} \
            [expr {$strap_x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
}

# Print the configuration lines
puts "power sources: $columns x $rows bumps at [expr {$pitch / double($dbu)}] um"
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  puts "power sources: $net_name has [llength [dict get $points $net_name]] feed points"
}
