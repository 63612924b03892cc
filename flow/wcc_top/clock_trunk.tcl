# mclk trunk

# mclk enters at the southwest corner. Its trunk runs east along the clock
# channel under the slices to the middle of the row, and from there a
# one-dimensional H-tree of LVT buffers splits it to the eight slice clock
# pins, so that every slice pin sits behind the same wire length and the same
# number of buffers. The four last nodes of the tree stand below the channels
# between slice pairs, and each sends a branch up its channel to a buffer at
# the foot of the band. The tree builder then clocks the band's registers from
# those four branch nets only, and leaves the trunk as it is built here.

global block dbu trunk_cells site_width repeater_spacing trunk_master
set trunk_cells {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set repeater_spacing [expr {round(120.0 * $dbu)}]

# Find the clock net, the slices and their clock pins, west to east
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
set slice_bottom [[[lindex $slices 0 1] getBBox] yMin]
set slice_top [[[lindex $slices 0 1] getBBox] yMax]

# Put the trunk on the middle row of the clock channel
set rows [expr {($slice_bottom - [$core yMin]) / $row_height}]
set trunk_y [expr {[$core yMin] + ($rows / 2) * $row_height}]

# Place one buffer on the site grid, drive a new net from it, and keep both as built
proc trunk_buffer {name master x y input} {
  global block site_width
  set x [expr {($x / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  global trunk_cells
  lappend trunk_cells $name
  return $output
}

# Drive a wire from x0 to x1 with repeaters no more than the spacing apart
proc repeated_wire {prefix x0 x1 y input} {
  global repeater_spacing trunk_master
  set length [expr {abs($x1 - $x0)}]
  set count [expr {int(ceil(double($length) / $repeater_spacing)) - 1}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}]
    set net [trunk_buffer "${prefix}_repeater$k" $trunk_master $x $y $net]
  }
  return $net
}

# Take the slices and top registers off the port net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Trunk from the corner to the middle of the row
set pin_x [lmap pin $pins {lindex $pin 0}]
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set root [trunk_buffer clock_root $trunk_master [expr {[$core xMin] + $site_width}] $trunk_y $clock_net]
set feed [repeated_wire clock_trunk [$core xMin] $middle $trunk_y $root]
set centre [trunk_buffer clock_centre $trunk_master $middle $trunk_y $feed]

# Halves, quarters and slice pairs
set branch_nets {}
foreach half {0 1} {
  set half_pins [lrange $pins [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([lindex $half_pins 0 0] + [lindex $half_pins end 0]) / 2}]
  set feed [repeated_wire clock_half${half} $middle $half_x $trunk_y $centre]
  set half_net [trunk_buffer clock_half${half} $trunk_master $half_x $trunk_y $feed]
  foreach pair {0 1} {
    set index [expr {2 * $half + $pair}]
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([lindex $pair_pins 0 0] + [lindex $pair_pins 1 0]) / 2}]
    set pair_net [trunk_buffer clock_pair$index $trunk_master $pair_x $trunk_y $half_net]
    foreach pin $pair_pins {
      [lindex $pin 1] connect $pair_net
    }

    # Branch up the channel between the pair to the foot of the band
    set foot [trunk_buffer clock_channel$index $branch_master $pair_x \
      [expr {$trunk_y + $row_height}] $pair_net]
    set band_y [expr {$slice_top + 2 * $row_height}]
    lappend branch_nets [list $pair_x [trunk_buffer clock_band$index $branch_master \
      $pair_x $band_y $foot]]
  }
}

# Hang each top register and clock gate on the nearest band branch
set gated {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "wcc_slice"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap branch $branch_nets {
    list [expr {abs([lindex $branch 0] - $x)}] [lindex $branch 1]
  }]] 0 1]
  $iterm connect $nearest
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Keep the trunk as built through the tree builder and the repairs. The band
# branch nets stay free, since the tree builder rewires them.
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
  if {![string match clock_band* $name]} {
    set_dont_touch [get_nets "${name}_out"]
  }
}

# Let the tree builder clock the band from the branches, and hclk as usual
set tree_nets [lmap branch $branch_nets {[lindex $branch 1] getName}]
lappend tree_nets {*}$gated [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin_net [[$inst findITerm CLK] getNet]
    if {$clock_pin_net ne "NULL" && [$clock_pin_net getName] eq [lindex $tree_nets end]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
# The tree builder splits its net list at spaces and looks each name up as it
# is written in the database, so the list goes in as one plain string.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
puts "clock trunk: [llength $sinks] sinks moved, tree built on [llength $tree_nets] nets"
