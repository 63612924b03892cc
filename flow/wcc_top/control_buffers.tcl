# Test control input buffers

# buffer_ports skips an input under case analysis, so test_mode and scan_en
# get their buffers here, each beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMax] + round(2.0 * $dbu)) / double($dbu)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
