# ide_tx hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_HOME ?= /opt/orfs/flow

# Routed block of flow run RUN
VIEW_RESULTS ?= $(VIEW_ROOT)/build/flow/$(RUN)/results
VIEW_ODB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_SDC ?= $(VIEW_RESULTS)/6_final.sdc
VIEW_GDS ?= $(VIEW_RESULTS)/6_final.gds
VIEW_DIR ?= $(VIEW_ROOT)/build/views/$(RUN)
VIEW_PARASITICS ?= extract

VIEW_CORNERS := slow typical fast
VIEW_FILES := ide_tx.gds ide_tx.lef ide_tx.v ide_tx_pg.v ide_tx.sdc \
	$(foreach corner,$(VIEW_CORNERS),ide_tx_$(corner).lib ide_tx_$(corner).spef)

# One OpenROAD session a corner, two threads each
VIEW_ORFS = VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEW_ROOT)/flow/config.mk WORK_HOME=$(VIEW_DIR)/work RESULTS_DIR=$(VIEW_DIR)/work \
	LOG_DIR=$(VIEW_DIR)/logs REPORTS_DIR=$(VIEW_DIR)/work OBJECTS_DIR=$(VIEW_DIR)/work \
	NUM_CORES=2 RUN_SCRIPT=$(VIEW_ROOT)/flow/lib/views.tcl run

.PHONY: views
views:
	@test -n "$(RUN)" || { echo "error: name the flow run, as in RUN=a0_r4"; exit 1; }
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_GDS) $(VIEW_DIR)/ide_tx.gds
	@test "$$(head -c 4 $(VIEW_DIR)/ide_tx.gds | od -An -tx1 | tr -d ' \n')" = 00060002 || { echo "error: $(VIEW_GDS) is not a GDS stream"; exit 1; }
	VIEW_CORNER=slow VIEW_WHAT="lib lef netlist sdc" $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_slow
	VIEW_CORNER=typical VIEW_WHAT=lib $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_typical
	VIEW_CORNER=fast VIEW_WHAT=lib $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_fast
	@status=0; for view in $(VIEW_FILES); do \
	  if test -s $(VIEW_DIR)/$$view; then echo "views: $$view $$(stat -c %s $(VIEW_DIR)/$$view) bytes"; \
	  else echo "error: $(VIEW_DIR)/$$view is missing or empty"; status=1; fi; \
	done; exit $$status
