# wcc_top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 straps as in the slice, M7 straps in the band and the
# channels, M8 and M9 mesh on top. top-route-1 fed the band from M7 by via stacks from M2: each
# stack put a 0.544 um pad across the M3 and M5 tracks at every rail, the router took about 45
# minutes a pass at 4 threads, and the 45 violations it left after eight passes were all M3
# wires against those pads. Narrow M5 straps, as in the slice, take the rails up to M6 straps,
# and only the M6 straps meet M7. One M6 pair lies in the clock channel, the rest in the band.
# The channel's pair stands below its middle (1.4 to 2.1 um), since the trunk runs on M6 along
# the middle row: in top-route-4 the pair lay on that row (2.0 to 2.7 um), and the detailed
# router, finding no room for the trunk's wide rule there, took 185 um of it down to M4. The
# band's lowest pair then lies at 141.8 um, 1.1 um above the slices' top halo.
# The band and the channels draw about 20 mW, so their M7 straps are 0.288 um every 21.6 um:
# 4% of the band's M7 tracks where top-route-3's 0.544 um every 10.8 um took 13%, for no
# change in the worst drop (runs/top_ir.rst).
#
# M8 and M9 carry power alone and are as dense as the deck allows: it takes no M8 or M9 wider
# than 2 um, and wants 1 um between any two of them, so the straps are 2 um wide on a 6 um
# pitch of the pair (two thirds of each layer). In top-route-3 (1.6 um every 12 um, a quarter
# of each layer) M8 took 16.8 of VDD's 37.1 mV on the path into the worst slice's busiest pin
# (runs/top_ir.rst); at this density M8 and M9 take 6.6 mV there together. Under each 16 um bump
# pad lie two or three straps of its net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 10.512 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen packs them 34 nm apart, so
# every connection through V6 gets a cut pitch of 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# pdngen's default V8 arrays fail the layout's wire check, so the cuts stand 114 nm apart.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice brings its supply pins on M6, and the M7 straps over a slice are the slice grid's
# own, placed from the slice's origin, so that every slice gets the same ones. The power
# analysis ties a macro's supply terminal to the middle of each pin shape, and feeds the whole
# slice (77 mW, 122 mA) there: in top-route-3 the nearest M7 straps stood 5 to 6 um from the
# middle column, and the M6 pins between dropped about 17 of VDD's 37.1 mV. So six 0.544 um M7
# straps, VSS and VDD by turns at a 0.616 um pitch, stand over the middle column (x = 45.63 um
# in the slice), each net's straps 0.308, 0.924 and 1.54 um from it. The regular pair every
# 10.8 um keeps feeding the pins along their length, as the slice's own analysis, fed over its
# whole pins, assumes; 0.288 um wide, as 0.544 um lowered the worst drop by 0.1 mV only; its
# offset leaves the middle six 0.74 um clear on either side.
# The top halo of 0.7 um (left, bottom, right, top) lets the M5 straps of the band reach the
# lowest VSS rail (y = 141.48 um) and the lowest VDD rail (141.75 um). The 1.0 um halo cut off
# both: those cells were fed along the rail from the channels only and dropped 15 mV with the
# layers above M6 taken as ideal. At 0.8 um the VDD rail was reached and the VSS rail, whose
# lower edge lies 0.8 um above the slices, was not (top-route-4: 2.14% on VSS at y = 141.48).
# The side halo of 0.3 um keeps the M5 straps at the core's east and west ends (0.55 to 1.09 um
# beyond the edge slices' outlines) whatever the slice routes inside its outline. pdngen cuts a
# strap where a slice's obstruction, grown by the halo, covers it: with 1.0 um the east end's
# pair (x = 816.18 and 816.37 um) stood only while slice-route-8's obstruction ended at
# 90.18 um, and slice-route-9's, which reaches 90.851 um, cut both; the band's lowest row east
# of x = 813 um, whose VDD rail (y = 141.21 um) lies under the top halo, then hung on its M2
# rail alone (top-route-15: 3.39% VDD there, 1.63% in top-route-14 with the strap). The slice
# has no pins on its sides, and its own M6 pins end 1.08 um inside them.
define_pdn_grid -name slices -macro -cells wcc_slice -voltage_domains CORE \
  -halo {0.3 1.0 0.3 0.7}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset 44.09 \
  -number_of_straps 3
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 5.13
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.08 0.08}
