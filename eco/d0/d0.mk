# Revision D0: the register port safe at a 4-cycle core reset, no transfer on
# the core reset's first edge, and replays of skipped numbers discarded, laid
# out from its own RTL in B0's slot
#
# D0's RTL and bench are copies of the released ones with the patches in
# eco/d0 applied (make d0-sources); the released files stay as they are.
# Included by the project's Makefile.

D0_BUILD := $(CURDIR)/build/d0
D0_RUN := ide_tx_d0

.PHONY: d0-sources d0-rtl d0-tb d0-synth ci-d0

d0-sources: d0-rtl d0-tb

# Copy, patch, and replace only the files whose content changed, so that a
# copy made again does not make its users stale
define d0_copy
rm -rf $(D0_BUILD)/stage_$(1) && mkdir -p $(D0_BUILD)/stage_$(1) $(D0_BUILD)/$(1)
cp -r $(1) $(D0_BUILD)/stage_$(1)/$(1)
if [ -s eco/d0/$(1).patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(D0_BUILD)/stage_$(1) < eco/d0/$(1).patch; fi
rsync -rc --delete $(D0_BUILD)/stage_$(1)/$(1)/ $(D0_BUILD)/$(1)/
rm -rf $(D0_BUILD)/stage_$(1)
endef

d0-rtl:
	$(call d0_copy,rtl)

d0-tb:
	$(call d0_copy,tb)

# Sources alone: D0's function checks, its reset cases from the random and
# all-ones starts, and both handshake proofs
ci-d0: d0-sources
	signoff run signoff/ide_tx_d0.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_d0
	bash build/d0/tb/run.sh --random-start resets
	$(MAKE) --no-print-directory formal-d0
	$(MAKE) --no-print-directory formal-released

# From RTL through the closing stage, with D0's flow (flow/d0.mk) and stage
# (eco/d0_close.mk). Each step's start and end go to build/signoff/d0_times.txt.
D0_FLOW := $(MAKE) --no-print-directory -j1 -f flow/d0.mk
D0_RESULTS := $(CURDIR)/build/eco/ide_tx_d0/d0/results
D0_ODB := $(D0_RESULTS)/6_final.odb
D0_SCAN_SDC := $(CURDIR)/constraints/ide_tx_d0_scan.sdc $(CURDIR)/eco/ide_tx_b0.sdc
D0_TIMES := $(CURDIR)/build/signoff/d0_times.txt
d0_stamp = mkdir -p $(dir $(D0_TIMES)) && echo "$(1) $$(date -u +%FT%TZ)" >>$(D0_TIMES)

.PHONY: d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-final d0-scan-enable d0-scan-enable-ci \
	eco-d0 signoff-d0 signoff-d0-checks views-d0

d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-final: d0-rtl
	$(D0_FLOW) $(patsubst d0-%,%,$@)

eco-d0:
	$(MAKE) --no-print-directory -j1 -f eco/d0_close.mk eco

# Paths from scan_en to every SE pin in both scan modes, setup at SS and hold
# at FF, each in a session of its own (scripts/own/scan_enable.tcl); ODB on the
# command line names another database
D0_SCAN_ENABLE_ODB = $(abspath $(if $(filter command line,$(origin ODB)),$(ODB),$(D0_ODB)))
D0_SCAN_ENABLE_BUILD ?= $(CURDIR)/build/own/d0_scan_enable
d0-scan-enable:
	@status=0; \
	for mode in shift capture; do \
	  for corner in SS FF; do \
	    mkdir -p $(D0_SCAN_ENABLE_BUILD)/$${mode}_$$corner; \
	    ( cd $(D0_SCAN_ENABLE_BUILD)/$${mode}_$$corner && ODB=$(D0_SCAN_ENABLE_ODB) SDC="$(D0_SCAN_SDC)" \
	      SIGNOFF_MODE=$$mode CORNER=$$corner openroad -no_init -exit -threads 3 $(CURDIR)/scripts/own/scan_enable.tcl \
	      > scan_enable.log 2>&1 ); \
	    grep '^scan_enable' $(D0_SCAN_ENABLE_BUILD)/$${mode}_$$corner/scan_enable.log || true; \
	    grep -q '^scan_enable: PASS' $(D0_SCAN_ENABLE_BUILD)/$${mode}_$$corner/scan_enable.log || status=1; \
	  done; \
	done; \
	exit $$status

# CI: the check on D0's netlist as E0's flow places it (make e0-ci-place),
# with D0's scan constraints, which must pass, and once with A0's, which hold
# scan_en by case analysis, so that no SE pin is timed and the check must fail
D0_SCAN_ENABLE_CI := $(CURDIR)/build/own/ci_scan_enable
d0-scan-enable-ci:
	$(MAKE) --no-print-directory d0-scan-enable ODB=$(CURDIR)/build/flow/ide_tx_e0/results/3_3_place_gp.odb \
	  D0_SCAN_ENABLE_BUILD=$(D0_SCAN_ENABLE_CI)
	mkdir -p $(D0_SCAN_ENABLE_CI)/held
	cd $(D0_SCAN_ENABLE_CI)/held && ODB=$(CURDIR)/build/flow/ide_tx_e0/results/3_3_place_gp.odb \
	  SDC="$(CURDIR)/constraints/ide_tx_scan.sdc $(CURDIR)/eco/ide_tx_b0.sdc" SIGNOFF_MODE=capture CORNER=SS \
	  openroad -no_init -exit -threads 3 $(CURDIR)/scripts/own/scan_enable.tcl > scan_enable.log 2>&1 || true
	grep '^scan_enable' $(D0_SCAN_ENABLE_CI)/held/scan_enable.log
	grep -q '^scan_enable: FAIL: .* SE pins have no timed path from scan_en' $(D0_SCAN_ENABLE_CI)/held/scan_enable.log
	@echo "d0-scan-enable-ci: D0's constraints time every SE pin, and A0's held scan_en is seen to fail"

signoff-d0: d0-rtl
	$(call d0_stamp,flow start)
	$(D0_FLOW) final
	$(call d0_stamp,flow end)
	$(call d0_stamp,eco-d0 start)
	$(MAKE) --no-print-directory eco-d0
	$(call d0_stamp,eco-d0 end)
	$(MAKE) --no-print-directory signoff-d0-checks

signoff-d0-checks:
	$(call d0_stamp,signoff-d0 start)
	@status=0; \
	$(MAKE) --no-print-directory d0-sources || status=1; \
	bash build/d0/tb/run.sh --random-start resets || status=1; \
	$(MAKE) --no-print-directory formal-d0 || status=1; \
	REGISTER_ACCESS=1 $(MAKE) --no-print-directory -f scripts/own/own.mk own-reset-xcheck ODB=$(D0_ODB) \
	  OWN_BUILD=$(CURDIR)/build/own/d0_minimum || status=1; \
	$(MAKE) --no-print-directory own-checks ODB=$(D0_ODB) OWN_BUILD=$(CURDIR)/build/own/d0 \
	  SDC="$(CURDIR)/constraints/ide_tx.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(D0_ODB) OWN_BUILD=$(CURDIR)/build/own/d0_$$mode \
	    SDC="$(D0_SCAN_SDC)" || status=1; \
	done; \
	$(MAKE) --no-print-directory d0-scan-enable || status=1; \
	$(MAKE) --no-print-directory c0-dropin ODB=$(D0_ODB) || status=1; \
	signoff run signoff/ide_tx_d0.toml -j 6 $(RECORD) --out build/signoff/ide_tx_d0 || status=1; \
	$(call d0_stamp,signoff-d0 end); \
	exit $$status

# Hand-off views of revision D0, after make signoff-d0
views-d0:
	$(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx_d0 \
	  VIEW_DESIGN_CONFIG=$(CURDIR)/flow/ide_tx_d0/config.mk \
	  VIEW_CONFIG=$(CURDIR)/signoff/ide_tx_d0.toml VIEW_SIGNOFF=$(CURDIR)/build/signoff/ide_tx_d0 \
	  VIEW_RESULTS=$(D0_RESULTS) VIEW_DIR=$(CURDIR)/build/views/d0 VIEW_SCAN_SDC="$(D0_SCAN_SDC)"
