# wcc_top flow constraints

# The flow times the functional constraints with scan_en left free, so that its net to the
# top's scan flops and the slices is buffered and the shift paths get hold repair. Sign-off's
# modes hold it by case analysis.
source $::env(WCC_ROOT)/constraints/wcc_top.func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en stays at one value for many cycles before and after a shift, and the shift mode
# times its paths at the shift clock, so the flow gives it a second cycle rather than sizing
# its tree for a transition that never happens within one functional cycle.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
