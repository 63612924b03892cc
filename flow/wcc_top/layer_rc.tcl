# wcc_top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The mclk trunk and branches run on M6 and M7, not on the platform's
# average clock layer.
set_wire_rc -clock -layers {M6 M7}
