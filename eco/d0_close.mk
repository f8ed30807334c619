# ide_tx revision D0 closing stage on the routed database
#
# The same repair script as A0's stages (eco/repair.tcl, through
# eco/e0/repair.tcl, which settles pending estimates), on the D0 flow's
# routed database with D0's constraints, then the RVT to LVT swaps of
# eco/vt_fix.tcl. Writes build/eco/$(RUN)/d0/results.

RUN ?= ide_tx_d0
STAGE := d0
ECO_THREADS ?= 10
NUM_CORES := $(ECO_THREADS)
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ECO_ROOT)/build/eco/$(RUN)/$(STAGE)
include $(ECO_ROOT)/flow/d0.mk

# Start and limits
# D0 may change its own clock tree, so slow clock pins and late clock-gate
# enables are mended as in stage a0. The nets of new buffers are estimated
# from placement until they are routed, so transitions keep 5% of margin. The
# route is incremental, with the wires that eco/access_risk.py finds able to
# stop it dropped as in stage b0.
START ?= $(ROOT)/build/flow/$(RUN)/results/6_final.odb
START_SDC ?= $(basename $(START)).sdc
START_SPEF ?= $(basename $(START)).spef
START_DEF ?= $(basename $(START)).def
PYTHON ?= python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_TCL := $(ROOT)/eco/e0/repair.tcl
ECO_DROP_NETS := $(BUILD)/access_risk.txt
ECO_ENV = ECO_NAME=$(STAGE) ECO_START=$(START) ECO_START_SDC=$(START_SDC) ECO_START_SPEF=$(START_SPEF) ECO_OVERLAY= \
	ECO_OUT=$(RESULTS) ECO_REPORTS=$(BUILD)/reports ECO_THREADS=$(ECO_THREADS) ECO_CLOCK_SKEW=1 \
	ECO_SLEW_MARGIN=5 ECO_FULL_ROUTE=0 ECO_DROP_NETS=$(ECO_DROP_NETS) ECO_ESTIMATE_EDITS=1

.PHONY: eco eco-gds
.DEFAULT_GOAL := eco

eco: $(RESULTS)/6_final.gds
	@echo "$(STAGE): $(RESULTS)/6_final.{odb,def,v,sdc,gds}"
	@cat $(BUILD)/reports/$(STAGE)_counts.txt
	@cat $(BUILD)/reports/$(STAGE)_clock_slew.txt

$(RESULTS)/6_final.odb: $(START) $(START_SDC) $(START_SPEF) $(ECO_TCL) $(ROOT)/eco/repair.tcl $(ROOT)/eco/vt_fix.tcl $(ECO_DROP_NETS)
	mkdir -p $(RESULTS) $(BUILD)/reports
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco $(ECO_ENV) ECO_ROUTED=1
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=6_vt_fix $(ECO_ENV)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ide_tx_c0/clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew \
	  ECO_OUT=$(RESULTS) CLOCK_SLEW_REPORT=$(BUILD)/reports/$(STAGE)_clock_slew.txt

# Nets whose kept wires could stop the incremental route
RISK_LEFS := $(foreach f,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
	$(foreach m,fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_LEF)/$(m).lef)
$(ECO_DROP_NETS): $(START) $(ROOT)/eco/access_risk.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/eco/access_risk.py --def $(START_DEF) --out $@ $(RISK_LEFS)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

# Build the start when it is missing
$(START):
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/flow/d0.mk final BUILD=$(ROOT)/build/flow/$(RUN)
$(START_SDC) $(START_SPEF): $(START)

# Stream the GDS with the flow's own KLayout step from the stage's DEF
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/logs $(BUILD)/objects
	$(ORFS) do-gds

eco-gds: $(RESULTS)/6_final.gds
