# wcc_slice scan shift mode

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files.

# Clock
create_clock -name mclk -period 10000 [get_ports mclk]
set_clock_uncertainty -setup 34 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# Shift
# scan_en is held at 1 while the chains shift. It also opens every clock gate through its
# test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeregfile views are typical only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# The tester and the top's wiring get half the shift period on each side. The minimum delays
# are zero but for the scan inputs, which take the functional mode's -26 ps: in the flat timing
# of top-route-8 with slice-route-7 they reached the slice 19.4 ps before its mean register
# arrival at FF, less 6 ps (the functional constraints give the derivation).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -26 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
