# Top units kept as modules

# The front end names each instance's module after its path, hence the patterns.
setattr -mod -set keep_hierarchy 1 wcc_port* wcc_xbar_arb* wcc_xbar_tap* wcc_flush_queue* \
  wcc_ahb_regs* wcc_cdc_settings* wcc_cdc_counters*

# Keep one reset pipeline per slice. Synthesis would merge the eight equal
# copies into one flop that drives every slice across the whole row.
splitcells wcc_top/w:slice_reset_n %ci1 wcc_top/w:slice_reset_early_n %ci1 %u wcc_top/c:* %i
setattr -set keep 1 wcc_top/w:slice_reset_n %ci1 wcc_top/w:slice_reset_early_n %ci1 %u wcc_top/c:* %i

# Keep the running flag apart from the reset copies, which have the same input,
# because it is the named start of a clock domain crossing.
setattr -set keep 1 wcc_top/w:mclk_running_q %ci1 wcc_top/c:* %i
