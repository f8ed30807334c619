# ide_tx revision C0 design settings for the OpenROAD flow scripts
#
# C0 is the 1.1 GHz grade of A0: the same RTL and settings, with its own
# constraints and the block files of this folder. A0's settings are read
# first and only what differs is set again here.

C0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(C0_DIR)/../config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/ide_tx_c0.sdc
export IDE_TX_SDC = $(PROJECT_DIR)/constraints/ide_tx_c0.sdc

# Threshold voltages
# SLVT is loaded for timing repair only. Synthesis bars it (flow/c0.mk), and
# sizing keeps each cell's flavor (setup.tcl), so SLVT enters only by the
# repair's swaps on failing paths.
export ASAP7_USE_VT = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(C0_DIR)/setup.tcl

# Floorplan
# The outline, pins, macros and upper grid are A0's, so C0 drops into A0's slot.
export PRE_FLOORPLAN_TCL = $(C0_DIR)/outline.tcl
export IDE_TX_OUTLINE = a0
export FOOTPRINT_TCL = $(C0_DIR)/floorplan.tcl
export PDN_TCL = $(C0_DIR)/pdn.tcl

# Clock tree
export PRE_CTS_TCL = $(C0_DIR)/clock.tcl
export POST_CTS_TCL = $(C0_DIR)/clock_post.tcl

# Timing repair
# 10 ps of setup margin covers the step from estimated to extracted wires.
export SETUP_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(C0_DIR)/route_post.tcl
