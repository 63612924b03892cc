# After detailed placement

# Repair setup on the placed design before the tree is built, so that the
# long band wires get their buffers and sizes here. Hold waits for the tree.
# The stock step has just read the platform's RC values over the project's.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
