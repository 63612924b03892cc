# Scan flop swap

# Every DFFHQN flop becomes the SDFH scan flop of the same drive and flavour. scan_replace
# crashes on ASAP7 and odb's swapMaster refuses masters with more pins, so each flop is
# recreated under its own name with its nets. SE joins scan_en at once, and SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no connected scan_en port"
}
set enable_net [$enable_port getNet]

# Read the instances that may keep a plain flop
set keep_patterns {}
if { [info exists ::env(WCC_SCAN_EXCLUDE)] } {
  set keep_patterns $::env(WCC_SCAN_EXCLUDE)
}

# Sort the sequential cells into swaps, kept flops and misses
set swaps {}
set kept {}
set misses {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SRAM)$} $master_name -> drive flavour] } {
    lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name] } {
    set name [$inst getName]
    set allowed 0
    foreach pattern $keep_patterns {
      if { [string match $pattern $name] } {
        set allowed 1
      }
    }
    if { $allowed } {
      lappend kept "$name ($master_name)"
    } else {
      lappend misses "$name ($master_name)"
    }
  }
}

# Stop on a flop that cannot become a scan flop
if { [llength $misses] > 0 } {
  foreach miss [lrange $misses 0 19] {
    puts "scan swap: no scan twin for $miss"
  }
  utl::error FLW 902 "scan swap: [llength $misses] sequential cells have no scan twin\
    (is DFFHQx4 in DONT_USE_CELLS?)"
}

# Recreate each flop as its scan twin
foreach swap $swaps {
  lassign $swap inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "scan swap: master $scan_name is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}

# Report the swap
puts "scan swap: [llength $swaps] flops made scan flops, [llength $kept] kept as they are"
foreach name $kept {
  puts "scan swap: kept $name"
}
