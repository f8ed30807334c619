# ide_tx design settings for the OpenROAD flow scripts

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)
BLOCK_DIR := $(abspath $(FLOW_DIR)ide_tx)
LIB_TCL_DIR := $(abspath $(FLOW_DIR)lib)

export DESIGN_NAME = ide_tx
export DESIGN_NICKNAME = ide_tx
export PLATFORM = asap7

# Sources
# IDE_TX_RTL lists the RTL; the flow Makefile sets it from rtl/.
export VERILOG_FILES = $(IDE_TX_RTL)
export SYNTH_HDL_FRONTEND = slang
# The carry-less multiplier unrolls past the frontend's default loop limit.
export SYNTH_SLANG_ARGS = --unroll-limit=1000000
export VERILOG_TOP_PARAMS = HOLD_DEPTH $(HOLD_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/ide_tx.sdc
export IDE_TX_SDC = $(PROJECT_DIR)/constraints/ide_tx.sdc
export IDE_TX_TEST_INPUTS = free

# Memories
IDE_TX_MACROS = fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(IDE_TX_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(IDE_TX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# RVT comes first, so flops, scan flops and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export SYNTH_SCRIPT = $(LIB_TCL_DIR)/synth.tcl

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export SKIP_REPORT_METRICS ?= 1

# Floorplan
# outline.tcl replaces both areas with the notched outline sized from the
# synthesized netlist at the starting utilization.
export IDE_TX_UTILIZATION ?= 0.46
export DIE_AREA = computed
export CORE_AREA = computed
export PRE_FLOORPLAN_TCL = $(LIB_TCL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Design repair
# Every repair_design leaves 20% of the transition and capacitance limits for
# the step from estimated to extracted wires at the slow corner.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement
export PLACE_DENSITY ?= 0.44
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export TNS_END_PERCENT ?= 100

# Clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT clock buffers take the insertion delay from about 590 ps to 500 ps at the
# slow corner, and a buffer every 30 um needs no wire repair after the tree.
export CTS_BUF_DISTANCE ?= 30
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# Routing
# Clock wires go on M5 and up, as the tree's estimates assume.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

