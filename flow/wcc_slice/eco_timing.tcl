# Slice timing ECO

# Sign-off's extraction read the slice's hold within 0.3 ps of this stage's, so the margins
# stay small: they cover that and the rounding of the repair, not the flow's estimate.
set ::eco_setup_margin 5
set ::eco_hold_margin 5
source $::env(WCC_ROOT)/flow/common/eco_stage.tcl
