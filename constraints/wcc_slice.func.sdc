# wcc_slice functional mode

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files.

# Clock
create_clock -name mclk -period 1142 [get_ports mclk]
set_clock_uncertainty -setup 34 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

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
# The minimum input delays of the band and drain inputs come from the top's earliest launch:
# scripts/flat_timing.sh reads, in the whole design, each slice input's earliest arrival at the
# first cells inside the slice against that slice's mean register arrival. On top-route-8 with
# slice-route-7 the least over the eight slices was -7.6 ps for the band inputs and -29.0 ps for
# dr_credit at FF (+39.1 and -27.7 ps at SS), and -19.4 ps for the scan inputs in shift mode at
# FF (-9.6 ps at SS). dr_credit comes straight from the top's drK_credit
# port, whose budget counts from the mean arrival over both levels' registers, and the slices'
# registers are clocked later than that mean. Each minimum below is that figure less 6 ps, the
# most by which flat hold inside a block was seen to read worse than the block alone. The
# minimum output delays and those of cfg_one_way and scan_en stay zero, since the top times
# hold out of the slice again against the slice's own timing view, and flat timing checks all.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mclk]

# Port groups
set band_inputs [get_ports {wr_valid wr_half wr_set* wr_tag* wr_buf* wr_data* wr_be* fl_valid fl_buf* rst_n}]
set band_outputs [get_ports {wr_credit fl_done ev_full ev_partial}]
set drain_outputs [get_ports {dr_valid dr_addr* dr_data* dr_mask*}]
set drain_inputs [get_ports dr_credit]
set setting_inputs [get_ports {cfg_one_way scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# Band interface (north edge)
# The writes, markers and the reset come from registers in the top's band just above the north
# edge, and the credits, flush done and events are registered there once. At SS a flop gives
# 52 ps clock to output, its output buffer 34 ps and 20 um of wire about 30 ps (116 ps), and up
# to 100 ps of clock skew between the levels comes on top: 216 ps, taken as 230 ps.
set_input_delay {*}$outside -max 230 $band_inputs
set_input_delay {*}$outside -min -14 $band_inputs
set_output_delay {*}$outside -max 230 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Drain interface (south edge)
# dr_* and dr_credit cross the 4 um clock channel straight to the top's drK_* ports, whose own
# budget is 460 ps. The top's port buffer adds 34 ps and the channel wire 2 ps, and the 100 ps of
# skew between the levels comes on top: 596 ps, taken as 600 ps.
set_output_delay {*}$outside -max 600 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs
set_input_delay {*}$outside -max 600 $drain_inputs
set_input_delay {*}$outside -min -35 $drain_inputs

# Settings and scan (north edge)
# cfg_one_way comes from the register block at the west end of the top, and scan_en and scan_in
# from the top's ports, up to 700 um away, so each side gets half the period.
# scan_in takes the minimum delay of the shift mode, where the scan inputs arrive earliest.
set_input_delay {*}$outside -max 571 $setting_inputs
set_input_delay {*}$outside -min 0 $setting_inputs
set_input_delay {*}$outside -min -26 [get_ports scan_in*]
set_output_delay {*}$outside -max 571 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Scan enable
# scan_en is held at 0 in functional operation. The shift mode times the scan paths, and the
# flow repairs their hold with the shift constraints after the clock tree.
set_case_analysis 0 [get_ports scan_en]
