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
PYTHON ?= python3

VIEW_CORNERS := slow typical fast
VIEW_FILES := ide_tx.gds ide_tx.lef ide_tx.v ide_tx_pg.v \
	$(foreach corner,$(VIEW_CORNERS),ide_tx_$(corner).lib ide_tx_$(corner).spef)

# Sign-off configuration of the revision, whose modes name the constraint files
VIEW_CONFIG ?= $(VIEW_ROOT)/signoff/ide_tx.toml
VIEW_SIGNOFF ?= $(VIEW_ROOT)/build/signoff/$(basename $(notdir $(VIEW_CONFIG)))

# One OpenROAD session a corner, two threads each
# VIEW_DESIGN_CONFIG names the revision's flow settings, whose libraries the
# sessions load (C0's include SLVT).
# Each corner has a session of its own because write_timing_model with several
# corners loaded gives every model the slow delays.
VIEW_TIME = /usr/bin/time -f "views: $(1) took %e s, peak memory %M kB" env
VIEW_DESIGN_CONFIG ?= $(VIEW_ROOT)/flow/config.mk
VIEW_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEW_DESIGN_CONFIG) WORK_HOME=$(VIEW_DIR)/work RESULTS_DIR=$(VIEW_DIR)/work \
	LOG_DIR=$(VIEW_DIR)/logs REPORTS_DIR=$(VIEW_DIR)/work OBJECTS_DIR=$(VIEW_DIR)/work NUM_CORES=2
VIEW_ORFS = VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) \
	$(VIEW_FLOW) RUN_SCRIPT=$(VIEW_ROOT)/flow/lib/views.tcl run

# Hand-off constraints, one file a mode and corner
# Both scripts read each corner's Liberty as the sign-off reads it. The port
# slacks may differ from the sign-off's by the rounding of the written delays
# and of both reports (0.001 ps each), because the views' SPEF is the
# sign-off's own extraction and both run the same delay calculation.
VIEW_LIBERTY = $(shell $(VIEW_FLOW) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //' | tr '\n' ' ')
VIEW_SDC_ARGS = --views $(VIEW_DIR) --signoff $(VIEW_SIGNOFF) --jobs 3 \
	--liberty "slow=$(call VIEW_LIBERTY,WC)" --liberty "typical=$(call VIEW_LIBERTY,TC)" --liberty "fast=$(call VIEW_LIBERTY,BC)"
VIEW_SDC_TOLERANCE ?= 0.01

# Notch check of an abstract in an empty parent
VIEW_NOTCH = VIEW_OUTLINE=$(VIEW_DIR)/work/ide_tx_outline.txt VIEW_CHECK_DIR=$(VIEW_DIR)/work/notch \
	$(VIEW_FLOW) RUN_SCRIPT=$(VIEW_ROOT)/flow/lib/views_notch_check.tcl run

.PHONY: views
views:
	@test -n "$(RUN)" || { echo "error: name the flow run, as in RUN=a0_r4"; exit 1; }
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(VIEW_DIR)/ide_tx*.sdc
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_GDS) $(VIEW_DIR)/ide_tx.gds
	@test "$$(head -c 4 $(VIEW_DIR)/ide_tx.gds | od -An -tx1 | tr -d ' \n')" = 00060002 || { echo "error: $(VIEW_GDS) is not a GDS stream"; exit 1; }
	VIEW_CORNER=slow VIEW_WHAT="lib lef netlist" $(call VIEW_TIME,slow) $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_slow
	VIEW_CORNER=typical VIEW_WHAT=lib $(call VIEW_TIME,typical) $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_typical
	VIEW_CORNER=fast VIEW_WHAT=lib $(call VIEW_TIME,fast) $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_fast
# Check the notch of both abstracts
# The uncut abstract must be rejected at the end of the check, which shows that the check can fail.
	@if VIEW_LEF=$(VIEW_DIR)/work/ide_tx_abstract.lef $(VIEW_NOTCH) RUN_LOG_NAME_STEM=views_notch_uncut > /dev/null; then \
	  echo "error: the notch check accepts the uncut abstract, see $(VIEW_DIR)/logs/views_notch_uncut.log"; exit 1; fi
	@grep -q "blocks the notch" $(VIEW_DIR)/logs/views_notch_uncut.log || \
	  { echo "error: the notch check of the uncut abstract stopped early, see $(VIEW_DIR)/logs/views_notch_uncut.log"; exit 1; }
	@echo "views: the notch check rejects the uncut abstract, as it must"
	VIEW_LEF=$(VIEW_DIR)/ide_tx.lef $(VIEW_NOTCH) RUN_LOG_NAME_STEM=views_notch
# Write the constraints of each mode and corner, and check them against the sign-off
	$(MAKE) --no-print-directory -f $(VIEW_ROOT)/flow/views.mk views-sdc
	@status=0; for view in $(VIEW_FILES) $$(cut -f4 $(VIEW_DIR)/work/sdc/generated.tsv); do \
	  if test -s $(VIEW_DIR)/$$view; then echo "views: $$view $$(stat -c %s $(VIEW_DIR)/$$view) bytes"; \
	  else echo "error: $(VIEW_DIR)/$$view is missing or empty"; status=1; fi; \
	done; exit $$status

# Constraints of each mode and corner, and their check
# The check compares with the sign-off's reports, so the sign-off of the
# revision must have run.
.PHONY: views-sdc
views-sdc:
	rm -f $(VIEW_DIR)/ide_tx*.sdc
	$(call VIEW_TIME,constraints) $(PYTHON) $(VIEW_ROOT)/flow/lib/views_sdc.py write $(VIEW_SDC_ARGS) \
	  --config $(VIEW_CONFIG) --root $(VIEW_ROOT) --odb $(VIEW_ODB)
	$(call VIEW_TIME,constraint check) $(PYTHON) $(VIEW_ROOT)/flow/lib/views_sdc.py check $(VIEW_SDC_ARGS) \
	  --out $(VIEW_DIR)/work/sdc/check --tolerance $(VIEW_SDC_TOLERANCE)

# Outline and pin map of the integration notes, from one routed database
.PHONY: views-doc
views-doc:
	@test -n "$(RUN)" || { echo "error: name the flow run, as in RUN=a0_r4"; exit 1; }
	VIEW_ODB=$(VIEW_ODB) VIEW_DOC=$(VIEW_ROOT)/doc/integration.rst openroad -exit -no_splash -threads 1 \
	  $(VIEW_ROOT)/flow/lib/views_pin_table.tcl

# Clock insertion delay at the port registers, one session a corner
.PHONY: views-latency
views-latency:
	@test -n "$(RUN)" || { echo "error: name the flow run, as in RUN=a0_r4"; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_ODB) VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
	  $(call VIEW_TIME,latency $$corner) $(VIEW_FLOW) NUM_CORES=1 RUN_SCRIPT=$(VIEW_ROOT)/flow/lib/views_clock_latency.tcl \
	    RUN_LOG_NAME_STEM=latency_$$corner run || exit 1; \
	done

# Paths between clk and clk_csr in the scan modes, one session a mode and corner
VIEW_SCAN_SDC ?= $(VIEW_ROOT)/constraints/ide_tx_scan.sdc $(VIEW_OVERLAY)
.PHONY: scan-crossings
scan-crossings:
	@test -n "$(RUN)" || { echo "error: name the flow run, as in RUN=a0_r4"; exit 1; }
	mkdir -p $(VIEW_DIR)/crossings
	for mode in shift capture; do \
	  for corner in $(VIEW_CORNERS); do \
	    SIGNOFF_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
	    VIEW_MODE_SDC="$(VIEW_SCAN_SDC)" VIEW_REPORT=$(VIEW_DIR)/crossings/$${mode}_$$corner.tsv \
	    $(call VIEW_TIME,crossings $$mode $$corner) $(VIEW_FLOW) NUM_CORES=1 \
	      RUN_SCRIPT=$(VIEW_ROOT)/flow/lib/scan_crossings.tcl RUN_LOG_NAME_STEM=crossings_$${mode}_$$corner run || exit 1; \
	  done; \
	done
	cat $(VIEW_DIR)/crossings/*.tsv | sort -u -r
