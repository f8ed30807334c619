# ide_tx revision D0 physical flow
#
# The targets of flow/Makefile, run with D0's settings into build/flow/ide_tx_d0.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ROOT)/build/flow/ide_tx_d0
# D0's patched copy of the RTL (make d0-sources)
RTL_DIR ?= $(ROOT)/build/d0/rtl
# Thread count pinned so that a run repeats exactly
NUM_CORES ?= 10
include $(ROOT)/flow/Makefile

# Synthesis maps to RVT and LVT only, as A0's does; SLVT comes from the repair's swaps
$(RESULTS)/1_synth.v: D0_DONT_USE = *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/ide_tx_d0/config.mk WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) HOLD_DEPTH=$(HOLD_DEPTH) IDE_TX_RTL="$(IDE_TX_RTL)" \
	DONT_USE_CELLS="$(DONT_USE) $(D0_DONT_USE)"
