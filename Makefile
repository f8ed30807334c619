# ide_tx

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/ide_tx.toml
# The flow scripts' own Makefile is not safe under -j, so the flow always runs serially
FLOW := $(MAKE) --no-print-directory -j1 -f flow/Makefile
SIGNOFF_CORES ?= 6
PYTHON ?= python3

.PHONY: test ci ci-function ci-layout refmodel bench model synth floorplan place cts route final \
	early check-floorplan views signoff clean

include scripts/own/own.mk
.DEFAULT_GOAL := ci

# Continuous integration: what README names as the test command
test ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "ci: every step passed"

# Sources alone: lock, design, bench, mutants, coverage and the reference model
ci-function: refmodel
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Layout through global placement, then the early checks and the floorplan check
ci-layout:
	$(FLOW) ci-place
	$(MAKE) --no-print-directory early

refmodel:
	$(PYTHON) -m pytest -q tests/test_ref_model.py

bench:
	bash tb/run.sh

model:
	bash model/murphi/run.sh

synth floorplan place cts route final check-floorplan:
	$(FLOW) $@

# Hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
views: final
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=b0 RUN=ide_tx
	for revision in a0 b0; do \
	  $(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx \
	    VIEW_RESULTS=$(CURDIR)/build/eco/ide_tx/$$revision/results VIEW_DIR=$(CURDIR)/build/views/$$revision || exit 1; \
	done

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/flow/ide_tx/results/3_3_place_gp.odb --out build/signoff/early

# Full rebuild from a clean checkout to GDS, then the whole sign-off and the project's own checks
# Revision A0 is the flow's routed database closed by the a0 repair stage, and
# revision B0 the ECO on that. Every check runs even after one fails, and the
# target fails at the end.
A0_ODB := $(CURDIR)/build/eco/ide_tx/a0/results/6_final.odb
B0_ODB := $(CURDIR)/build/eco/ide_tx/b0/results/6_final.odb
signoff: final
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=a0 RUN=ide_tx
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=b0 RUN=ide_tx
	@status=0; \
	$(MAKE) --no-print-directory own-checks ODB=$(A0_ODB) OWN_BUILD=$(CURDIR)/build/own/a0 || status=1; \
	signoff run $(CONFIG) -j 12 --out build/signoff/ide_tx || status=1; \
	$(MAKE) --no-print-directory own-checks ODB=$(B0_ODB) OWN_BUILD=$(CURDIR)/build/own/b0 \
	  SDC="$(CURDIR)/constraints/ide_tx.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	signoff run signoff/ide_tx_b0.toml -j 12 --out build/signoff/ide_tx_b0 || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/own build/views build/signoff build/bench
