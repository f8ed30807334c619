# Revision D0: the register port safe at a 4-cycle core reset, by a
# functional ECO on revision B0's signed-off database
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

# D0's RTL synthesized by the flow's own synthesis step. Its multiplier is
# mapped apart from B0's, and the sign-off's equivalence check could not match
# the two, so the check reads make synth-eco's netlist (eco/d0/eco_d0.mk)
d0-synth: d0-rtl
	$(FLOW) synth RTL_DIR=$(D0_BUILD)/rtl BUILD=$(CURDIR)/build/flow/$(D0_RUN) NUM_CORES=4

# Sources alone: D0's function checks, its reset cases from the random and
# all-ones starts, and both handshake proofs
ci-d0: d0-sources
	signoff run signoff/ide_tx_d0.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_d0
	bash build/d0/tb/run.sh --random-start resets
	$(MAKE) --no-print-directory formal-d0
	$(MAKE) --no-print-directory formal-released

# The ECO stage, then a check that it rewired only the nets that it touched
# and left the clock root's wires as they were
D0_RESULTS := $(CURDIR)/build/eco/ide_tx/d0/results
D0_ODB := $(D0_RESULTS)/6_final.odb
D0_REPORTS := $(CURDIR)/build/eco/ide_tx/d0/reports
D0_HELD_NETS := clk eco_clock_port_net48123 clknet_0_clk
# 15 um around the new cells (x 10.3 to 12.7 um, y 167.9 to 169.8 um), cut
# at the die's edges; the clock root's wire runs at x = 34.1 um and beyond
D0_WINDOW := 0 152900 27700 176040
D0_TIMES := $(CURDIR)/build/signoff/d0_times.txt
d0_stamp = mkdir -p $(dir $(D0_TIMES)) && echo "$(1) $$(date -u +%FT%TZ)" >>$(D0_TIMES)

.PHONY: eco-d0 d0-wires signoff-d0 signoff-d0-checks views-d0

eco-d0:
	$(MAKE) --no-print-directory -j1 -f eco/d0/eco_d0.mk eco RUN=ide_tx
	$(MAKE) --no-print-directory d0-wires

d0-wires:
	$(PYTHON) eco/d0/wires.py build/eco/ide_tx/b0/results/6_final.def $(D0_RESULTS)/6_final.def \
	  --touched $(D0_REPORTS)/d0_touched_nets.txt $(foreach net,$(D0_HELD_NETS),--keep $(net)) \
	  --window $(D0_WINDOW) \
	  --report $(D0_REPORTS)/d0_wires.txt

# From B0's database (built by make signoff's steps when missing) through
# the sign-off of revision D0
signoff-d0:
	$(call d0_stamp,eco-d0 start)
	$(MAKE) --no-print-directory eco-d0
	$(call d0_stamp,eco-d0 end)
	$(MAKE) --no-print-directory signoff-d0-checks

signoff-d0-checks:
	$(call d0_stamp,signoff-d0 start)
	@status=0; \
	$(MAKE) --no-print-directory d0-sources || status=1; \
	$(MAKE) --no-print-directory -j1 -f eco/d0/eco_d0.mk synth-eco RUN=ide_tx || status=1; \
	bash build/d0/tb/run.sh --random-start resets || status=1; \
	$(MAKE) --no-print-directory formal-d0 || status=1; \
	REGISTER_ACCESS=1 $(MAKE) --no-print-directory -f scripts/own/own.mk own-reset-xcheck ODB=$(D0_ODB) \
	  OWN_BUILD=$(CURDIR)/build/own/d0_minimum || status=1; \
	$(MAKE) --no-print-directory own-checks ODB=$(D0_ODB) OWN_BUILD=$(CURDIR)/build/own/d0 \
	  SDC="$(CURDIR)/constraints/ide_tx.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(D0_ODB) OWN_BUILD=$(CURDIR)/build/own/d0_$$mode \
	    SDC="$(CURDIR)/constraints/ide_tx_scan.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	done; \
	$(MAKE) --no-print-directory d0-wires || status=1; \
	signoff run signoff/ide_tx_d0.toml -j 6 $(RECORD) --out build/signoff/ide_tx_d0 || status=1; \
	$(call d0_stamp,signoff-d0 end); \
	exit $$status

# Hand-off views of revision D0, after make signoff-d0
views-d0:
	$(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx \
	  VIEW_CONFIG=$(CURDIR)/signoff/ide_tx_d0.toml VIEW_SIGNOFF=$(CURDIR)/build/signoff/ide_tx_d0 \
	  VIEW_RESULTS=$(D0_RESULTS) VIEW_DIR=$(CURDIR)/build/views/d0
