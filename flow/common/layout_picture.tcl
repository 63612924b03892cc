# Placement dump for the layout picture

# Reads the database named by env(PICTURE_DB) and writes one line a shape to env(PICTURE_TXT):
# the die, then each instance as its kind and box in um.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TXT) w]

# Write the die outline
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Classify and write each instance
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" $name] || [string match "FILL*" $name] || [string match "DECAP*" $name]} {
    continue
  } elseif {[string match "SDF*" $name] || [string match "DFF*" $name] || [string match "ICG*" $name]} {
    set kind flop
  } elseif {[string match "BUF*" $name] || [string match "HB*" $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
