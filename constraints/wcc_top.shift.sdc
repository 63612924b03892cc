# wcc_top scan shift mode

# Clocks
create_clock -name mclk -period 10000 [get_ports mclk]
set_clock_uncertainty -setup 34 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Shift holds scan_en and test_mode high: every scan flop takes its scan input, every
# clock gate is open, and the reset pins pass straight through the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {st0_ready st1_ready stf_ready stf_ack stf_ack_buf[*]}]
set_load 4 [get_ports {dr*_valid dr*_addr[*] dr*_data[*] dr*_mask[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_load 10 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set hclk_outside [at_mean_arrival hclk]

# Scan ports
# Chains 0 to 34 are clocked by mclk and chain 35 by hclk. The tester takes 30% of the
# shift period on each side.
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend mclk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend mclk_scan_out [get_ports "scan_out\[$chain\]"]
}
set hclk_scan_in [get_ports {scan_in[35]}]
set hclk_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$mclk_outside -max 3000 $mclk_scan_in
set_input_delay {*}$mclk_outside -min 0 $mclk_scan_in
set_output_delay {*}$mclk_outside -max 3000 $mclk_scan_out
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_out
set_input_delay {*}$hclk_outside -max 3000 $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max 3000 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

# Resets
# With test_mode high the reset pins drive the registers' synchronous resets directly.
set_input_delay {*}$mclk_outside -max 3000 [get_ports mrst_n]
set_input_delay {*}$mclk_outside -min 0 [get_ports mrst_n]
set_input_delay {*}$hclk_outside -max 3000 [get_ports hrst_n]
set_input_delay {*}$hclk_outside -min 0 [get_ports hrst_n]

# With test_mode high each reset synchronizer's output is its input pin
# (rst_out_n = test_mode ? rst_in_n : sync_n in wcc_reset_sync), so the pin's
# path into the synchronizer's first stage reaches no register in this mode.
set_false_path -from [get_ports mrst_n] -to [get_cells u_mclk_reset_sync.meta_n*]
set_false_path -from [get_ports hrst_n] -to [get_cells u_hclk_reset_sync.meta_n*]

# Functional ports
# The tester holds them during shift. They keep their functional budgets, so that
# no input or output is left unconstrained.
set stream_inputs [get_ports {st0_valid st0_addr[*] st0_data[*] st0_be[*] st0_buf[*]
                              st1_valid st1_addr[*] st1_data[*] st1_be[*] st1_buf[*]
                              stf_valid stf_buf[*]}]
set stream_outputs [get_ports {st0_ready st1_ready stf_ready stf_ack stf_ack_buf[*]}]
set_input_delay {*}$mclk_outside -max 570 $stream_inputs
set_input_delay {*}$mclk_outside -min 0 $stream_inputs
set_output_delay {*}$mclk_outside -max 570 $stream_outputs
set_output_delay {*}$mclk_outside -min 0 $stream_outputs

set drain_inputs [get_ports {dr*_credit}]
set drain_outputs [get_ports {dr*_valid dr*_addr[*] dr*_data[*] dr*_mask[*]}]
set_input_delay {*}$mclk_outside -max 460 $drain_inputs
set_input_delay {*}$mclk_outside -min 0 $drain_inputs
set_output_delay {*}$mclk_outside -max 460 $drain_outputs
set_output_delay {*}$mclk_outside -min 0 $drain_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1125 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1125 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Clock domain crossings
# The functional crossings keep their functional bounds in shift.

# The settings request enters a two-stage mclk synchronizer. Bounding it to one
# mclk period keeps its wire short of the synchronizer's resolution time.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_settings/req_q*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_cdc_settings/req_q*] -to [get_clocks mclk]

# The settings stay in their hclk holding register while the request is up, and
# mclk loads them at least two mclk edges after the request arrives.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_settings/hold_q*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_cdc_settings/hold_q*] -to [get_clocks mclk]

# The settings acknowledge enters a two-stage hclk synchronizer.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_settings/ack_q*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cdc_settings/ack_q*] -to [get_clocks hclk]

# The snapshot request enters a two-stage mclk synchronizer.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_counters/req_q*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_cdc_counters/req_q*] -to [get_clocks mclk]

# The snapshot acknowledge enters a two-stage hclk synchronizer.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_counters/ack_q*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cdc_counters/ack_q*] -to [get_clocks hclk]

# The counter snapshot stays in its mclk holding register while the acknowledge
# is up, and hclk loads it at least two hclk edges after the acknowledge arrives.
set_max_delay 1142 -ignore_clock_latency -from [get_cells u_cdc_counters/hold_q*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cdc_counters/hold_q*] -to [get_clocks hclk]

# The running flag shows the mclk reset in hclk through a two-stage synchronizer.
set_max_delay 1142 -ignore_clock_latency -from [get_cells mclk_running_q*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells mclk_running_q*] -to [get_clocks hclk]
