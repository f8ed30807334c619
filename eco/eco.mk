# ide_tx repairs on the routed database
#
# Stage a0 closes revision A0 on the flow's routed database, with A0's own
# constraints, and may delay clock gates. Stage b0 is the revision B0 ECO on the closed A0 database, with
# the B0 limits of eco/ide_tx_b0.sdc. Each writes build/eco/$(RUN)/$(STAGE)/results.

RUN ?= ide_tx
STAGE ?= b0
ECO_THREADS ?= 12
NUM_CORES := $(ECO_THREADS)
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ECO_ROOT)/build/eco/$(RUN)/$(STAGE)
include $(ECO_ROOT)/flow/Makefile

# Start and limits of each stage
# Stage a0 routes the whole block again from its guides, because its
# incremental route stopped with DRT-1231 (eco/repair.tcl). Stage b0 keeps the
# wires of the nets that it does not change, and drops with its own the wires
# that eco/access_risk.py finds able to stop an incremental route.
ifeq ($(STAGE),a0)
START ?= $(ROOT)/build/flow/$(RUN)/results/6_final.odb
ECO_SDC :=
ECO_CLOCK_SKEW := 1
ECO_SLEW_MARGIN := 0
ECO_FULL_ROUTE ?= 1
ECO_DROP_NETS :=
ECO_ESTIMATE_EDITS := 0
else ifeq ($(STAGE),b0)
START ?= $(ROOT)/build/eco/$(RUN)/a0/results/6_final.odb
ECO_SDC := $(ROOT)/eco/ide_tx_b0.sdc
ECO_CLOCK_SKEW := 0
ECO_SLEW_MARGIN := 10
ECO_FULL_ROUTE ?= 0
ECO_DROP_NETS := $(BUILD)/access_risk.txt
ECO_ESTIMATE_EDITS := 1
else
$(error STAGE is $(STAGE), not a0 or b0)
endif
START_SDC ?= $(basename $(START)).sdc
START_SPEF ?= $(basename $(START)).spef
START_DEF ?= $(basename $(START)).def
PYTHON ?= python3
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_TCL := $(ROOT)/eco/repair.tcl
ECO_ENV = ECO_NAME=$(STAGE) ECO_START=$(START) ECO_START_SDC=$(START_SDC) ECO_START_SPEF=$(START_SPEF) ECO_OVERLAY=$(ECO_SDC) \
	ECO_OUT=$(RESULTS) ECO_REPORTS=$(BUILD)/reports ECO_THREADS=$(ECO_THREADS) ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) ECO_DROP_NETS=$(ECO_DROP_NETS) \
	ECO_ESTIMATE_EDITS=$(ECO_ESTIMATE_EDITS)

.PHONY: eco eco-grt eco-gds eco-vt-fix
.DEFAULT_GOAL := eco

eco: $(RESULTS)/6_final.gds
	@echo "$(STAGE): $(RESULTS)/6_final.{odb,def,v,sdc,gds}"
	@cat $(BUILD)/reports/$(STAGE)_counts.txt
	@if [ -f $(BUILD)/reports/$(STAGE)_round2_counts.txt ]; then cat $(BUILD)/reports/$(STAGE)_round2_counts.txt; fi

$(RESULTS)/6_final.odb: $(START) $(START_SDC) $(START_SPEF) $(ECO_TCL) $(ROOT)/eco/vt_fix.tcl $(ECO_SDC) $(ECO_DROP_NETS)
	mkdir -p $(RESULTS) $(BUILD)/reports
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco $(ECO_ENV) ECO_ROUTED=1
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=6_vt_fix $(ECO_ENV)
	$(ECO_ROUND2)

# Nets whose kept wires could stop the incremental route (stage b0)
RISK_LEFS := $(foreach f,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
	$(foreach m,fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_LEF)/$(m).lef)
$(BUILD)/access_risk.txt: $(START) $(ROOT)/eco/access_risk.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/eco/access_risk.py --def $(START_DEF) --out $@ $(RISK_LEFS)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

# A second round of stage b0 on the first round's routed result
# The first round judges the nets that it changes on placement estimates, and
# its flavor swaps mend only what an RVT to LVT swap can. The second round
# reads the result with its extracted SPEF and mends, with the same script and
# no margin, what still misses, within what is left of the 3% allowance (100
# cells are kept for its transition repairs). It routes only if it changed
# something, and each such route takes about an hour.
ifeq ($(STAGE),b0)
ECO_ENV_ROUND2 = ECO_NAME=$(STAGE)_round2 ECO_START=$(RESULTS)/6_round1.odb ECO_START_SDC=$(RESULTS)/6_round1.sdc \
	ECO_START_SPEF=$(RESULTS)/6_round1.spef ECO_OVERLAY=$(ECO_SDC) ECO_OUT=$(RESULTS) ECO_REPORTS=$(BUILD)/reports \
	ECO_THREADS=$(ECO_THREADS) ECO_CLOCK_SKEW=0 ECO_SLEW_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_FULL_ROUTE=0 \
	ECO_DROP_NETS=$(BUILD)/access_risk_round2.txt ECO_ESTIMATE_EDITS=1
define ECO_ROUND2
for f in odb sdc spef def; do cp $(RESULTS)/6_final.$$f $(RESULTS)/6_round1.$$f; done
$(PYTHON) $(ROOT)/eco/access_risk.py --def $(RESULTS)/6_round1.def --out $(BUILD)/access_risk_round2.txt $(RISK_LEFS)
added=$$(awk '/^cells added +[0-9]/ {print $$3}' $(BUILD)/reports/$(STAGE)_counts.txt) && \
  start=$$(awk '/^start cells +[0-9]/ {print $$3}' $(BUILD)/reports/$(STAGE)_counts.txt) && \
  budget=$$(( start * 3 / 100 - added - 100 )) && echo "b0 round 2: $$added cells added in round 1, at most $$budget hold buffers" && \
  $(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco_round2 $(ECO_ENV_ROUND2) ECO_ROUTED=1 ECO_HOLD_BUDGET=$$budget
$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=6_vt_fix_round2 $(ECO_ENV_ROUND2)
endef
else
ECO_ROUND2 :=
endif

# Build the stage's start when it is missing
ifeq ($(STAGE),a0)
$(START):
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/flow/Makefile final BUILD=$(ROOT)/build/flow/$(RUN)
else
$(START):
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/eco/eco.mk eco STAGE=a0 RUN=$(RUN) ECO_THREADS=$(ECO_THREADS)
endif
$(START_SDC) $(START_SPEF): $(START)

# Stream the GDS with the flow's own KLayout step from the stage's DEF
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/logs $(BUILD)/objects
	$(ORFS) do-gds

eco-gds: $(RESULTS)/6_final.gds

# Flavor swaps alone on the stage's routed results, then a new GDS
eco-vt-fix:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=6_vt_fix $(ECO_ENV)
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	mkdir -p $(BUILD)/logs $(BUILD)/objects
	$(ORFS) do-gds

# Repairs on a globally routed start, up to global routing only
eco-grt:
	mkdir -p $(RESULTS) $(BUILD)/reports
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_eco_grt $(ECO_ENV) ECO_ROUTED=0
