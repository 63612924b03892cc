`verilator_config

// Build the slice once for its eight instances
hier_block -module "wcc_slice"
