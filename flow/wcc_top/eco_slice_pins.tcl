# Slice clock pins that the trunk reaches early

# Each slice's mclk pin that the routed trunk reaches more than ECO_SLICE_PIN_SPREAD ps before
# the latest slice pin (late arrival at the slow corner, on the extracted wires) gets a chain of
# BUFx2 ahead of it, between the pin and the trunk buffer under it: as many as bring the pin
# nearest to the latest without passing it by more than ECO_SLICE_PIN_OVER ps. Every sink of a
# slice lies behind its pin, so a later pin moves the whole slice, its macros too.
#
# On top-route-14 with slice-route-8 the routed trunk reached slices 5 and 6 at 278.4 and
# 279.1 ps and slices 0 and 3 at 306.3 and 306.6 ps (SS, late), where the tree step's estimate
# had read the pins 16.7 ps apart. The earliest macro of slice 6 (509.9 ps) then set the low
# end of the skew across both levels (103.3 ps), while the latest slice register came from
# slice 0: the 28.2 ps between the slice pins counted in full.
#
# The procedure returns the new buffers, whose nets the repair session routes again; a pin
# that a chain already drives is left alone, so the session of the second mode adds nothing.

proc slice_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  # The property is in the user's time unit
  return [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]
}

# Put one BUFx2 between a slice pin and its net, under the pin, and return it
proc slice_pin_buffer {block iterm} {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set name "clock_pin_delay[incr ::slice_pin_count]"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_out"] ne "NULL"} {
    set name "clock_pin_delay[incr ::slice_pin_count]"
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $net setDoNotTouch $kept
  return $buffer
}

proc delay_slice_pins {block} {
  if {![info exists ::env(ECO_SLICE_PIN_SPREAD)] || ![info exists ::env(ECO_SLICE_PIN_OVER)]} {
    utl::error FLW 943 "eco: ECO_SLICE_PIN_SPREAD and ECO_SLICE_PIN_OVER must be set for the slice pin step"
  }
  set spread $::env(ECO_SLICE_PIN_SPREAD)
  set over $::env(ECO_SLICE_PIN_OVER)
  set ::slice_pin_count 0

  # The slice pins and their arrival
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wcc_slice"} {
      lappend pins [$inst findITerm mclk]
    }
  }
  if {[llength $pins] != 8} {
    utl::error FLW 944 "eco: slice pins: [llength $pins] slice clock pins found, 8 expected"
  }
  set latest 0.0
  foreach iterm $pins {
    set latest [expr {max($latest, [slice_pin_arrival $iterm])}]
  }

  set added {}
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/mclk"
    set before [slice_pin_arrival $iterm]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clock_pin_delay* [$driver getName]]} {
      puts [format "eco: slice pins: %s at %.1f ps already has a chain, left" $name $before]
      continue
    }
    if {$latest - $before <= $spread} {
      puts [format "eco: slice pins: %s at %.1f ps, %.1f ps before the latest, left" $name $before [expr {$latest - $before}]]
      continue
    }

    # Add buffers one at a time while the pin stays within the allowance past the latest
    # A buffer that would take it further is taken out again.
    set arrival $before
    set chain {}
    while {1} {
      set buffer [slice_pin_buffer $block $iterm]
      set now [slice_pin_arrival $iterm]
      if {$now > $latest + $over} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set kept [$input isDoNotTouch]
        $input setDoNotTouch 0
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $iterm connect $input
        $input setDoNotTouch $kept
        break
      }
      lappend chain $buffer
      set arrival $now
      if {$latest - $arrival <= $spread || [llength $chain] >= 4} {
        break
      }
    }
    foreach buffer $chain {
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets "[$buffer getName]_out"]
    }
    lappend added {*}$chain
    puts [format "eco: slice pins: %s from %.1f to %.1f ps with %d buffers (latest %.1f ps)" \
      $name $before $arrival [llength $chain] $latest]
  }
  puts "eco: slice pins: [llength $added] buffers added ahead of the slice pins"
  return $added
}
