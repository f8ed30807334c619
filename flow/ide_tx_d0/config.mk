# ide_tx revision D0 design settings for the OpenROAD flow scripts
#
# D0 is laid out from its own RTL (make d0-sources) in B0's slot: the outline,
# pins, macros, upper grid and hook scripts are C0's, which reproduce A0's
# footprint, and the clock runs at A0's 1.0 GHz with B0's hold uncertainty and
# transition limits. Only what differs from C0 is set here.

D0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(D0_DIR)/../ide_tx_c0/config.mk

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/ide_tx_d0.sdc
export IDE_TX_SDC = $(PROJECT_DIR)/constraints/ide_tx_d0.sdc

# Parasitics, flavors and the scan-enable budget
export LAYER_PARASITICS_FILE = $(D0_DIR)/setup.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(D0_DIR)/route_post.tcl
