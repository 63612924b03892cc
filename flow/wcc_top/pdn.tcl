# wcc_top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M7 straps over the whole row, M8 and M9 mesh on top.
# The band logic is fed from M7 by via stacks, without M5 or M6 straps, so that
# M4 and M6 stay free for the broadcast. M9 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# The deck wants 45 nm between V6 cuts and pdngen packs them 34 nm apart, so
# every connection through V6 gets a cut pitch of 80 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# pdngen's default V8 arrays fail the layout's wire check, so the cuts stand 114 nm apart.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice brings its supply pins on M6. The M7 straps run over the slices
# and drop onto those pins.
define_pdn_grid -name slices -macro -cells wcc_slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
