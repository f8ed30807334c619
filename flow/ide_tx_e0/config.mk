# ide_tx revision E0 design settings for the OpenROAD flow scripts
#
# E0 is D0's function in a smaller notched outline, held to B0's hold and
# transition limits from the start. A0's settings are read first and only what
# differs is set again here.

E0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(E0_DIR)/../config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/ide_tx_e0.sdc
export IDE_TX_SDC = $(PROJECT_DIR)/constraints/ide_tx_e0.sdc

# Threshold voltages
# SLVT is loaded for timing repair only. Synthesis maps to RVT and LVT as A0
# does, and sizing keeps each cell's flavor (setup.tcl), so SLVT enters only by
# the repair's swaps on failing paths.
export ASAP7_USE_VT = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(E0_DIR)/setup.tcl

# Floorplan
# The floorplan check takes E0's notch, pins and utilization.
export IDE_TX_REVISION = e0
# The die is at most the area goal, its width set here and its height the
# largest on the row grid within the goal. The notch keeps A0's size.
export IDE_TX_E0_AREA ?= 30100
export IDE_TX_E0_WIDTH ?= 200.448
export PRE_FLOORPLAN_TCL = $(E0_DIR)/outline.tcl
export FOOTPRINT_TCL = $(E0_DIR)/floorplan.tcl
export PDN_TCL = $(E0_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.60

# Clock tree
export PRE_CTS_TCL = $(E0_DIR)/clock.tcl
export POST_CTS_TCL = $(E0_DIR)/clock_post.tcl

# Timing repair
# 10 ps of setup margin covers the step from estimated to extracted wires.
export SETUP_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(E0_DIR)/route_post.tcl
