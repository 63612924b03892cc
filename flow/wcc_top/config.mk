# wcc_top flow settings

WCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WCC_ROOT
export WORK_HOME ?= $(WCC_ROOT)/build/flow/wcc_top
export NUM_CORES ?= 8
WCC_TOP_FLOW := $(WCC_ROOT)/flow/wcc_top

# Design
export DESIGN_NAME = wcc_top
export DESIGN_NICKNAME = wcc_top
export PLATFORM = asap7
export PLATFORM_DIR = $(WCC_ROOT)/build/platform/asap7
export VERILOG_FILES = $(addprefix $(WCC_ROOT)/rtl/, \
  wcc_clock_gate.sv wcc_sync.sv wcc_reset_sync.sv wcc_port.sv wcc_xbar_arb.sv \
  wcc_xbar_tap.sv wcc_flush_queue.sv wcc_ahb_regs.sv wcc_cdc_settings.sv \
  wcc_cdc_counters.sv wcc_top.sv)
# The flow's constraints are the functional ones with scan_en free; sign-off reads each mode's.
export SDC_FILE = $(WCC_ROOT)/constraints/wcc_top.flow.sdc
export WCC_TOP_SDC = $(WCC_ROOT)/constraints/wcc_top.flow.sdc

# Slice abstract
# The slice is a hard macro here, timed by its own Liberty views. Synthesis
# reads the slow view, so the slice RTL is not read here.
SLICE_VIEWS ?= $(WCC_ROOT)/build/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/wcc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/wcc_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/wcc_slice.gds
# The slice's GDS holds the SRAM macros as empty cells, as the platform ships no layout for
# them, so the GDS merge is told to accept them.
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcc_slice_fast.lib

# Cells
# LVT first: the flops and the clock buffers of the trunk are LVT.
export ASAP7_USE_VT = LVT RVT
# DFFHQx4 has no scan twin, so it stays out. The platform sets this list
# after reading this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# The units stay modules, so that the floorplan can put each into its region.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(WCC_TOP_FLOW)/keep_units.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
# The platform maps adders to FAx1 and HAxp5 chains, which neither sizing nor
# Vt swapping can speed up: the 32-bit event counters took 3.8 ns. ABC maps them instead.
export ADDER_MAP_FILE =

# Floorplan
# The slice row sets the outline: eight slices with 12 um channels and 1.8 um at
# each end across, and a 4.3 um clock channel, the slices and a 40.5 um band up,
# inside a 0.54 um core margin. Slices of 91.26 x 135.81 um give 817.7 x 181.7 um.
SLICE_OUTLINE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_VIEWS)/wcc_slice.lef)
TOP_OUTLINE := $(shell echo $(SLICE_OUTLINE) | \
  awk 'NF == 2 { printf "%.3f %.3f", 8 * $$1 + 7 * 12 + 3.6, 0.54 + 4.32 + $$2 + 40.5 + 0.54 }')
export DIE_AREA = 0 0 $(TOP_OUTLINE)
export CORE_AREA = 0.540 0.540 $(shell echo $(TOP_OUTLINE) | awk 'NF == 2 { printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54 }')
export FOOTPRINT_TCL = $(WCC_TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(WCC_TOP_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(WCC_TOP_FLOW)/blockages.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(WCC_TOP_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(WCC_TOP_FLOW)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.55
# The slices block M1 to M6 over most of the core, so the placer's congestion
# estimate reads 60% of its tiles as overflowing whatever it does, and its
# routability loop only inflates cells. The band is judged by global routing.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(WCC_TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(WCC_TOP_FLOW)/detail_place.tcl

# Clock tree
# cts_trunk.tcl builds the trunk and the band's branches, and the tree step builds only
# below the clock gates and clusters. The band's groups are then delayed to the slices'
# total: the slice pins' arrival plus the slice registers' mean arrival from their pin,
# which the slice's view step writes.
export PRE_CTS_TCL = $(WCC_TOP_FLOW)/cts_trunk.tcl
export POST_CTS_TCL = $(WCC_TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WCC_SLICE_LATENCY_PS ?= $(shell cat $(SLICE_VIEWS)/wcc_slice_latency.txt 2>/dev/null)

# Repair
# As in the slice: setup lost up to 21 ps from global to detailed routing and extraction
# took slew up to 8% over its limit, so the repairs keep 20 ps and 20%. Hold keeps 12 ps,
# since the slices' hold reads 4 to 6 ps worse when both levels are timed flat and the
# flow's estimate read up to 6 ps better than sign-off's extraction.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
# Signals up to M7, M8 and M9 for the supplies alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The trunk's delay was derived for M6 and M7, and its timing estimate uses them
# (layer_rc.tcl), so the clock nets between buffers are held there.
export PRE_GLOBAL_ROUTE_TCL = $(WCC_TOP_FLOW)/grt_clock_layers.tcl
# ASAP7's technology LEF has no antenna rules, so the repair rounds after global and
# detailed routing find nothing and only cost time.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Cells that the clock tree hooks made get their supply pins connected before routing.
export PRE_DETAIL_ROUTE_TCL = $(WCC_TOP_FLOW)/route_connect.tcl
