# Revision D0 ECO stage on revision B0's routed database
#
# Writes build/eco/$(RUN)/d0/results/6_final.{odb,def,v,sdc,spef,gds}.

RUN ?= ide_tx
ECO_THREADS ?= 8
NUM_CORES := $(ECO_THREADS)
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD ?= $(ECO_ROOT)/build/eco/$(RUN)/d0
include $(ECO_ROOT)/flow/Makefile

START ?= $(ROOT)/build/eco/$(RUN)/b0/results/6_final.odb
START_SDC ?= $(basename $(START)).sdc
START_SPEF ?= $(basename $(START)).spef
ECO_SDC := $(ROOT)/eco/ide_tx_b0.sdc
ECO_TCL := $(ROOT)/eco/d0/eco_d0.tcl
ECO_ENV = ECO_START=$(START) ECO_START_SDC=$(START_SDC) ECO_START_SPEF=$(START_SPEF) ECO_OVERLAY=$(ECO_SDC) \
	ECO_OUT=$(RESULTS) ECO_REPORTS=$(BUILD)/reports ECO_THREADS=$(ECO_THREADS)

.PHONY: eco eco-edits eco-net-names synth-eco
.DEFAULT_GOAL := eco

eco: $(RESULTS)/6_final.gds
	@cat $(BUILD)/reports/d0_counts.txt

$(RESULTS)/6_final.odb: $(START) $(START_SDC) $(START_SPEF) $(ECO_TCL) $(ECO_SDC) $(ROOT)/eco/d0/net_names.tcl
	mkdir -p $(RESULTS) $(BUILD)/reports
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco_d0 $(ECO_ENV)
	$(MAKE) --no-print-directory -f $(ROOT)/eco/d0/eco_d0.mk eco-net-names

# Give the new nets names apart from the new cells' (part of the stage above)
eco-net-names:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/d0/net_names.tcl RUN_LOG_NAME_STEM=6_eco_d0_net_names $(ECO_ENV)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

# The edits and the placement of the new cells alone, with nothing written
eco-edits:
	mkdir -p $(RESULTS) $(BUILD)/reports
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco_d0_edits $(ECO_ENV) ECO_EDITS_ONLY=1

# Build B0 when it is missing
$(START):
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/eco/eco.mk eco STAGE=b0 RUN=$(RUN)
$(START_SDC) $(START_SPEF): $(START)

# Stream the GDS with the flow's own KLayout step
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/logs $(BUILD)/objects
	$(ORFS) do-gds

# D0's synthesized netlist: the same edits on A0's synthesized netlist, so
# that it keeps the mapping of B0's layout outside the handshake
SYNTH_START ?= $(ROOT)/build/flow/$(RUN)/results/1_synth.odb
SYNTH_OUT ?= $(ROOT)/build/flow/ide_tx_d0/results/1_synth_eco.v
synth-eco: $(SYNTH_OUT)

$(SYNTH_OUT): $(SYNTH_START) $(ROOT)/eco/d0/synth_eco.tcl
	mkdir -p $(dir $@) $(BUILD)/logs
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/d0/synth_eco.tcl RUN_LOG_NAME_STEM=1_synth_eco_d0 SYNTH_START=$(SYNTH_START) SYNTH_OUT=$@

$(SYNTH_START):
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/flow/Makefile synth BUILD=$(ROOT)/build/flow/$(RUN)
