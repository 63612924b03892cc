# Top scan flop swap

# The shared swap recreates every flop, and OpenSTA keeps the crossing
# exceptions that named the old flops with no start point (write_sdc then
# writes '-from -to', and adding them again crashes). Drop those exceptions
# while the old flops still exist, swap, and read the SDC again, so that the
# exceptions name the scan flops.
foreach clock {mclk hclk} {
  unset_path_exceptions -setup -to [get_clocks $clock]
  unset_path_exceptions -hold -to [get_clocks $clock]
}
source $::env(WCC_ROOT)/flow/common/scan_swap.tcl
read_sdc $::env(WCC_TOP_SDC)
