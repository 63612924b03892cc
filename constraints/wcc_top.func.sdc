# wcc_top functional mode

# Clocks
create_clock -name mclk -period 1142 [get_ports mclk]
set_clock_uncertainty -setup 34 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Functional operation holds test_mode and scan_en low, so the reset synchronizers
# drive the resets and every scan flop takes its D input. The scan flops' SI checks
# do not depend on scan_en, so the shift paths are still timed and repaired.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Stream and flush ports
set stream_inputs [get_ports {st0_valid st0_addr[*] st0_data[*] st0_be[*] st0_buf[*]
                              st1_valid st1_addr[*] st1_data[*] st1_be[*] st1_buf[*]
                              stf_valid stf_buf[*]}]
set stream_outputs [get_ports {st0_ready st1_ready stf_ready stf_ack stf_ack_buf[*]}]
set_input_delay {*}$mclk_outside -max 570 $stream_inputs
set_input_delay {*}$mclk_outside -min 0 $stream_inputs
set_output_delay {*}$mclk_outside -max 570 $stream_outputs
set_output_delay {*}$mclk_outside -min 0 $stream_outputs

# Drain ports
set drain_inputs [get_ports {dr*_credit}]
set drain_outputs [get_ports {dr*_valid dr*_addr[*] dr*_data[*] dr*_mask[*]}]
set_input_delay {*}$mclk_outside -max 460 $drain_inputs
set_input_delay {*}$mclk_outside -min 0 $drain_inputs
set_output_delay {*}$mclk_outside -max 460 $drain_outputs
set_output_delay {*}$mclk_outside -min 0 $drain_outputs

# AHB-Lite ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1125 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1125 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 34 are clocked by mclk and chain 35 by hclk. The tester drives
# these pins only in shift mode, so the functional budget is a third of the period.
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend mclk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend mclk_scan_out [get_ports "scan_out\[$chain\]"]
}
set hclk_scan_in [get_ports {scan_in[35]}]
set hclk_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$mclk_outside -max 380 $mclk_scan_in
set_input_delay {*}$mclk_outside -min 0 $mclk_scan_in
set_output_delay {*}$mclk_outside -max 380 $mclk_scan_out
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_out
set_input_delay {*}$hclk_outside -max 830 $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max 830 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

# Resets
# Each reset pin is sampled by the first stage of its two-stage synchronizer
# at both ends of the reset, so the pin has no clock. Each bound keeps the wire
# to that stage within one period of its own clock.
set_max_delay 1142 -ignore_clock_latency -from [get_ports mrst_n]
set_false_path -hold -from [get_ports mrst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hrst_n]
set_false_path -hold -from [get_ports hrst_n]

# Clock domain crossings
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
