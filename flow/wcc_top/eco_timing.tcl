# Top timing ECO

# The top's own hook (PRE_DETAIL_ROUTE_TCL, route_connect.tcl) connects the supply pins of
# the do-not-touch clock cells before the router runs again.
set ::eco_setup_margin 5
set ::eco_hold_margin 5
set ::env(ECO_HOLD_BELOW_MARGIN) 1
set ::env(ECO_STRAIGHTEN) [file join [file dirname [info script]] eco_prepare.tcl]
# A clock pin over 60 ps of slew at the slow corner (the specification's limit is 60 ps at the
# typical corner, where slews are smaller) moves to a leaf buffer of the same parent at least
# 5 um nearer than its own
set ::env(ECO_CLOCK_SLEW) 60
set ::env(ECO_CLOCK_NEARER) 5
# A slice pin that the trunk reaches more than 5 ps before the latest slice pin gets BUFx2
# ahead of it, as long as it stays within 10 ps past the latest (eco_slice_pins.tcl). The
# band's latest register came 9.7 ps after the slices' latest in top-route-14, so a slice
# moved up to 10 ps past the latest slice pin does not set the insertion delay, while each
# early slice moved raises the earliest sink, which sets the skew. A BUFx2 adds about 23 ps
# there, so with 3 ps the pins 14 to 16 ps early stayed where they were.
set ::env(ECO_SLICE_PIN_SPREAD) 5
set ::env(ECO_SLICE_PIN_OVER) 10
set ::env(ECO_GRID) [file join [file dirname [info script]] eco_grid.tcl]
source $::env(WCC_ROOT)/flow/common/eco_stage.tcl
