# wcc_slice flow settings

# Design
WCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export WCC_ROOT
export DESIGN_NAME = wcc_slice
export DESIGN_NICKNAME = wcc_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(WCC_ROOT)/build/platform/asap7
export WORK_HOME ?= $(WCC_ROOT)/build/flow/wcc_slice
export VERILOG_FILES = $(addprefix $(WCC_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(WCC_ROOT)/designs/wcc_slice.json))
export SDC_FILE = $(WCC_ROOT)/constraints/wcc_slice.flow.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Cells and corners
# LVT comes first, so flops, clock buffers, ties and taps are LVT. The macros have one typical
# view, which stands in both corners.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS comes from make's command line with DFFHQx4 added, because the platform's
# configuration overwrites any value set here. The scan swap stops on a DFFHQx4.

# Synthesis
# Flat synthesis left 76 ps more register to register slack than hierarchical synthesis.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1142

# Floorplan
# The core holds 3,527 um2 of cells with their scan flops, 112 um2 of taps and 2,762 um2 of
# macros at 54%, in 1,650 sites by 495 rows (1:1.5), with 1.08 um around it.
export DIE_AREA = 0 0 91.26 135.81
export CORE_AREA = 1.08 1.08 90.18 134.73
export MACRO_PLACEMENT_TCL = $(WCC_ROOT)/flow/wcc_slice/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(WCC_ROOT)/flow/wcc_slice/pin_place.tcl
export POST_FLOORPLAN_TCL = $(WCC_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(WCC_ROOT)/flow/wcc_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(WCC_ROOT)/flow/common/scan_stitch.tcl
export WCC_SCAN_CHAINS = 0:mclk 1:mclk 2:mclk 3:mclk

# Clock tree
# The tree step repairs no timing, because the port budgets count from the built tree's mean
# arrival: cts_repair.tcl constrains the ports again and repairs after it.
export PRE_CTS_TCL = $(WCC_ROOT)/flow/wcc_slice/cts_build.tcl
export POST_CTS_TCL = $(WCC_ROOT)/flow/wcc_slice/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WCC_SLICE_SDC = $(SDC_FILE)

# Repair
# Hold inside the slice reads a few ps worse when both levels are timed flat. Setup lost
# 11.7 ps from global to detailed routing in slice-route-1 and 21 ps on one path into the
# tag macro in slice-route-2, so the repairs keep 20 ps. The extracted wires also took 33
# pins up to 8% over the slew limit in slice-route-2, so repair_design keeps 20% in hand.
# With 6 ps of hold margin, sign-off read -0.4 ps at FF on two shift paths of slice-route-3,
# and hold inside a block reads 4 to 6 ps worse when timed flat: the margin is 12 ps.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
# The root and band clock nets route on M5 and M6 at three times the width (grt_clock_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(WCC_ROOT)/flow/wcc_slice/grt_clock_layers.tcl
# ASAP7's technology LEF has no antenna rules, so the repair rounds after global and
# detailed routing find nothing and only cost time.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
