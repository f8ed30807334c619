# ide_tx revision B0 ECO

# Start from a routed run of the frozen flow
RUN ?= ide_tx
ECO_THREADS ?= 8
NUM_CORES := $(ECO_THREADS)
BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../build/eco/$(RUN))
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/Makefile

START ?= $(ROOT)/build/flow/$(RUN)/results/6_final.odb
START_SDC ?= $(basename $(START)).sdc
ECO_TCL := $(ROOT)/eco/ide_tx_b0.tcl
ECO_SDC := $(ROOT)/eco/ide_tx_b0.sdc
ECO_ENV = ECO_START=$(START) ECO_START_SDC=$(START_SDC) ECO_OVERLAY=$(ECO_SDC) \
	ECO_OUT=$(RESULTS) ECO_REPORTS=$(BUILD)/reports ECO_THREADS=$(ECO_THREADS)

.PHONY: b0 b0-grt b0-gds
.DEFAULT_GOAL := b0

b0: $(RESULTS)/6_final.gds
	@echo "b0: $(RESULTS)/6_final.{odb,def,v,sdc,gds}"
	@cat $(BUILD)/reports/b0_counts.txt

$(RESULTS)/6_final.odb: $(START) $(START_SDC) $(ECO_TCL) $(ECO_SDC)
	mkdir -p $(RESULTS) $(BUILD)/reports
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=6_eco $(ECO_ENV) ECO_ROUTED=1

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb

# Build the revision A0 run when its final database is missing
A0_RESULTS := $(ROOT)/build/flow/$(RUN)/results
$(A0_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -j1 -f $(ROOT)/flow/Makefile final BUILD=$(ROOT)/build/flow/$(RUN)
$(A0_RESULTS)/6_final.sdc: $(A0_RESULTS)/6_final.odb

# Stream the GDS with the flow's own KLayout step from the ECO's DEF
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	mkdir -p $(BUILD)/logs $(BUILD)/objects
	$(ORFS) do-gds

b0-gds: $(RESULTS)/6_final.gds

# Repairs on a globally routed start, up to global routing only
b0-grt:
	mkdir -p $(RESULTS) $(BUILD)/reports
	$(ORFS) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_eco_grt $(ECO_ENV) ECO_ROUTED=0
