# ide_tx

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/ide_tx.toml
# The flow scripts' own Makefile is not safe under -j, so the flow always runs serially
FLOW := $(MAKE) --no-print-directory -j1 -f flow/Makefile
SIGNOFF_CORES ?= 6
PYTHON ?= python3

.PHONY: test ci ci-function ci-layout refmodel bench model synth floorplan place cts route final \
	early check-floorplan views unit-picture signoff signoff-a0 eco-b0 signoff-b0 clean

include scripts/own/own.mk
include eco/d0/d0.mk
include formal/formal.mk
.DEFAULT_GOAL := ci

# Continuous integration: what README names as the test command
# D0's patched copies come first, since ci-d0 and E0's flow read them side by side.
test ci:
	$(MAKE) --no-print-directory d0-sources
	$(MAKE) --no-print-directory -j5 ci-function ci-layout c0-ci-place ci-d0 e0-ci-place
	@echo "ci: every step passed"

# Sources alone: lock, design, bench, mutants, coverage, the reference model and the bench from random starts
# The sign-off's bench check already makes the zero-start runs, so only the random-start runs are added here.
ci-function: refmodel
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	bash tb/run.sh --random-start

# Layout through global placement, then the early checks and the floorplan check
ci-layout:
	$(FLOW) ci-place
	$(MAKE) --no-print-directory early

refmodel:
	$(PYTHON) -m pytest -q tests/test_ref_model.py tests/test_access_risk.py

bench:
	bash tb/run.sh

model:
	bash model/murphi/run.sh

synth floorplan place cts route final check-floorplan:
	$(FLOW) $@

# Hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC
# The constraints of each revision are checked against its sign-off's
# reports, so make signoff comes first.
views: final
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=b0 RUN=ide_tx
	for revision in a0 b0; do \
	  config=ide_tx; if [ $$revision = b0 ]; then config=ide_tx_b0; fi; \
	  $(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx \
	    VIEW_CONFIG=$(CURDIR)/signoff/$$config.toml VIEW_SIGNOFF=$(CURDIR)/build/signoff/$$config \
	    VIEW_RESULTS=$(CURDIR)/build/eco/ide_tx/$$revision/results VIEW_DIR=$(CURDIR)/build/views/$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory views-c0

# Hand-off views of revision C0, after make signoff-c0
views-c0:
	$(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx_c0 \
	  VIEW_DESIGN_CONFIG=$(CURDIR)/flow/ide_tx_c0/config.mk \
	  VIEW_CONFIG=$(CURDIR)/signoff/ide_tx_c0.toml VIEW_SIGNOFF=$(CURDIR)/build/signoff/ide_tx_c0 \
	  VIEW_RESULTS=$(CURDIR)/build/eco/ide_tx_c0/c0/results VIEW_DIR=$(CURDIR)/build/views/c0

# Placed cells by RTL unit, with macros and pin edges, of revision A0 or of PICTURE_ODB=
PICTURE_ODB ?= $(A0_ODB)
PICTURE ?= build/pictures/units.png
unit-picture:
	mkdir -p build/pictures
	ODB=$(PICTURE_ODB) PICTURE_DIR=$(CURDIR)/build/pictures openroad -no_init -exit -threads 1 flow/lib/unit_map.tcl
	$(PYTHON_EXE) flow/lib/unit_picture.py build/pictures/$(basename $(notdir $(PICTURE_ODB))).units $(PICTURE)

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/flow/ide_tx/results/3_3_place_gp.odb --out build/signoff/early

# Full rebuild from a clean checkout to GDS, then the whole sign-off and the project's own checks
# Revision A0 is the flow's routed database closed by the a0 repair stage, and
# revision B0 the ECO on that. The two sign-offs run side by side once both
# repair stages are done, because a stage's detailed route takes about 30 GB
# and a sign-off beside it was stopped by the kernel for lack of memory. Every
# check runs even after one fails, and the target fails at the end. Each
# step's start and end go to build/signoff/times.txt. RECORD=--record renews
# the rows of both revisions in runs/signoff.csv.
A0_ODB := $(CURDIR)/build/eco/ide_tx/a0/results/6_final.odb
B0_ODB := $(CURDIR)/build/eco/ide_tx/b0/results/6_final.odb
TIMES := $(CURDIR)/build/signoff/times.txt
RECORD ?=
stamp = mkdir -p $(dir $(TIMES)) && echo "$(1) $$(date -u +%FT%TZ)" >>$(TIMES)

signoff:
	$(call stamp,flow start)
	$(MAKE) --no-print-directory final
	$(call stamp,flow end)
	$(call stamp,eco-a0 start)
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=a0 RUN=ide_tx
	$(call stamp,eco-a0 end)
	$(MAKE) --no-print-directory eco-b0
	$(MAKE) --no-print-directory -j2 -k signoff-a0 signoff-b0

signoff-a0:
	$(call stamp,signoff-a0 start)
	@status=0; \
	$(MAKE) --no-print-directory own-checks ODB=$(A0_ODB) OWN_BUILD=$(CURDIR)/build/own/a0 || status=1; \
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(A0_ODB) OWN_BUILD=$(CURDIR)/build/own/a0_$$mode \
	    SDC="$(CURDIR)/constraints/ide_tx_scan.sdc" || status=1; \
	done; \
	signoff run $(CONFIG) -j 6 $(RECORD) --out build/signoff/ide_tx || status=1; \
	$(call stamp,signoff-a0 end); \
	exit $$status

eco-b0:
	$(call stamp,eco-b0 start)
	$(MAKE) --no-print-directory -j1 -f eco/eco.mk eco STAGE=b0 RUN=ide_tx
	$(call stamp,eco-b0 end)

signoff-b0:
	$(call stamp,signoff-b0 start)
	@status=0; \
	$(MAKE) --no-print-directory own-checks ODB=$(B0_ODB) OWN_BUILD=$(CURDIR)/build/own/b0 \
	  SDC="$(CURDIR)/constraints/ide_tx.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(B0_ODB) OWN_BUILD=$(CURDIR)/build/own/b0_$$mode \
	    SDC="$(CURDIR)/constraints/ide_tx_scan.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	done; \
	signoff run signoff/ide_tx_b0.toml -j 6 $(RECORD) --out build/signoff/ide_tx_b0 || status=1; \
	$(call stamp,signoff-b0 end); \
	exit $$status

clean:
	rm -rf build/flow build/eco build/own build/views build/signoff build/bench

# Revision C0, the 1.1 GHz grade: its own flow (flow/c0.mk), closing stage
# (eco/c0.mk) and sign-off. make signoff-c0 builds it from RTL to its sign-off
# and writes each step's start and end to build/signoff/c0_times.txt.
C0_FLOW := $(MAKE) --no-print-directory -j1 -f flow/c0.mk
C0_ODB := $(CURDIR)/build/eco/ide_tx_c0/c0/results/6_final.odb
C0_TIMES := $(CURDIR)/build/signoff/c0_times.txt
c0_stamp = mkdir -p $(dir $(C0_TIMES)) && echo "$(1) $$(date -u +%FT%TZ)" >>$(C0_TIMES)

.PHONY: c0-synth c0-floorplan c0-place c0-cts c0-route c0-final c0-ci-place c0-early c0-dropin \
	eco-c0 signoff-c0 signoff-c0-checks views-c0

c0-synth c0-floorplan c0-place c0-cts c0-route c0-final:
	$(C0_FLOW) $(patsubst c0-%,%,$@)

# Global placement with the CI checks, the early sign-off and the drop-in check
c0-ci-place:
	$(C0_FLOW) ci-place
	$(MAKE) --no-print-directory c0-early
	$(MAKE) --no-print-directory c0-dropin ODB=build/flow/ide_tx_c0/results/3_3_place_gp.odb

c0-early:
	signoff run signoff/ide_tx_c0.toml -j $(SIGNOFF_CORES) --early build/flow/ide_tx_c0/results/3_3_place_gp.odb \
	  --out build/signoff/c0_early

# ODB names another database on the command line; scripts/own/own.mk gives
# it a default of A0's, so only a value from the command line is taken.
c0-dropin:
	ODB=$(abspath $(if $(filter command line,$(origin ODB)),$(ODB),$(C0_ODB))) \
	  openroad -no_init -exit -threads 1 scripts/c0_dropin.tcl

eco-c0:
	$(MAKE) --no-print-directory -j1 -f eco/c0.mk eco

# From RTL through the sign-off of revision C0
signoff-c0:
	$(call c0_stamp,flow start)
	$(C0_FLOW) final
	$(call c0_stamp,flow end)
	$(call c0_stamp,eco-c0 start)
	$(MAKE) --no-print-directory eco-c0
	$(call c0_stamp,eco-c0 end)
	$(MAKE) --no-print-directory signoff-c0-checks

signoff-c0-checks:
	$(call c0_stamp,signoff-c0 start)
	@status=0; \
	$(MAKE) --no-print-directory own-checks ODB=$(C0_ODB) OWN_BUILD=$(CURDIR)/build/own/c0 \
	  SDC="$(CURDIR)/constraints/ide_tx_c0.sdc" || status=1; \
	for mode in shift capture; do \
	  SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(C0_ODB) OWN_BUILD=$(CURDIR)/build/own/c0_$$mode \
	    SDC="$(CURDIR)/constraints/ide_tx_scan.sdc $(CURDIR)/constraints/ide_tx_c0_scan.sdc" || status=1; \
	done; \
	$(MAKE) --no-print-directory c0-dropin ODB=$(C0_ODB) || status=1; \
	signoff run signoff/ide_tx_c0.toml -j 6 $(RECORD) --out build/signoff/ide_tx_c0 || status=1; \
	$(call c0_stamp,signoff-c0 end); \
	exit $$status

# Revision E0, the area-reduced part: D0's function laid out anew from RTL in
# its own outline, with its own flow (flow/e0.mk), closing stage and sign-off
E0_FLOW := $(MAKE) --no-print-directory -j1 -f flow/e0.mk
E0_BUILD := $(CURDIR)/build/flow/ide_tx_e0

.PHONY: e0-synth e0-floorplan e0-place e0-cts e0-grt e0-route e0-final e0-map e0-pictures e0-check-floorplan e0-trial

e0-synth e0-floorplan e0-place e0-cts e0-grt e0-route e0-final e0-map e0-pictures e0-check-floorplan e0-trial: d0-rtl
	$(E0_FLOW) $(patsubst e0-%,%,$@)

# Global placement with the CI checks and the floorplan check, then the early
# sign-off and D0's scan-enable check. It reads D0's patched copies as they
# stand (make d0-sources).
.PHONY: e0-ci-place e0-early eco-e0 signoff-e0 signoff-e0-checks views-e0
e0-ci-place:
	@test -d build/d0/rtl -a -d build/d0/tb || { echo "e0-ci-place: run make d0-sources first"; exit 1; }
	$(E0_FLOW) ci-place
	signoff run signoff/ide_tx_e0.toml -j $(SIGNOFF_CORES) --early $(E0_BUILD)/results/3_3_place_gp.odb \
	  --out build/signoff/e0_early
	$(MAKE) --no-print-directory d0-scan-enable-ci

e0-early: d0-sources
	signoff run signoff/ide_tx_e0.toml -j $(SIGNOFF_CORES) --early $(E0_BUILD)/results/3_3_place_gp.odb \
	  --out build/signoff/e0_early

eco-e0:
	$(MAKE) --no-print-directory -j1 -f eco/e0.mk eco

# From RTL through the sign-off of revision E0
# Each step's start and end go to build/signoff/e0_times.txt. The own clock
# slew check holds every tree pin to 85 ps, 5 ps under the limit, for the
# coupling of a later ECO's route.
E0_ODB := $(CURDIR)/build/eco/ide_tx_e0/e0/results/6_final.odb
E0_TIMES := $(CURDIR)/build/signoff/e0_times.txt
E0_CLOCK_SLEW_PS := 85
e0_stamp = mkdir -p $(dir $(E0_TIMES)) && echo "$(1) $$(date -u +%FT%TZ)" >>$(E0_TIMES)

signoff-e0: d0-rtl
	$(call e0_stamp,flow start)
	$(E0_FLOW) final
	$(call e0_stamp,flow end)
	$(call e0_stamp,eco-e0 start)
	$(MAKE) --no-print-directory eco-e0
	$(call e0_stamp,eco-e0 end)
	$(MAKE) --no-print-directory signoff-e0-checks

signoff-e0-checks:
	$(call e0_stamp,signoff-e0 start)
	@status=0; \
	$(MAKE) --no-print-directory d0-sources || status=1; \
	bash build/d0/tb/run.sh --random-start resets || status=1; \
	REGISTER_ACCESS=1 $(MAKE) --no-print-directory -f scripts/own/own.mk own-reset-xcheck ODB=$(E0_ODB) \
	  OWN_BUILD=$(CURDIR)/build/own/e0_minimum || status=1; \
	CLOCK_SLEW_LIMIT_PS=$(E0_CLOCK_SLEW_PS) $(MAKE) --no-print-directory own-checks ODB=$(E0_ODB) \
	  OWN_BUILD=$(CURDIR)/build/own/e0 SDC="$(CURDIR)/constraints/ide_tx_e0.sdc" || status=1; \
	for mode in shift capture; do \
	  CLOCK_SLEW_LIMIT_PS=$(E0_CLOCK_SLEW_PS) SIGNOFF_MODE=$$mode $(MAKE) --no-print-directory own-targets ODB=$(E0_ODB) \
	    OWN_BUILD=$(CURDIR)/build/own/e0_$$mode \
	    SDC="$(CURDIR)/constraints/ide_tx_d0_scan.sdc $(CURDIR)/eco/ide_tx_b0.sdc" || status=1; \
	done; \
	$(E0_FLOW) check-floorplan ODB=$(E0_ODB) || status=1; \
	signoff run signoff/ide_tx_e0.toml -j 6 $(RECORD) --out build/signoff/ide_tx_e0 || status=1; \
	$(call e0_stamp,signoff-e0 end); \
	exit $$status

# Hand-off views of revision E0, after make signoff-e0
views-e0:
	$(MAKE) --no-print-directory -f flow/views.mk views RUN=ide_tx_e0 \
	  VIEW_DESIGN_CONFIG=$(CURDIR)/flow/ide_tx_e0/config.mk \
	  VIEW_CONFIG=$(CURDIR)/signoff/ide_tx_e0.toml VIEW_SIGNOFF=$(CURDIR)/build/signoff/ide_tx_e0 \
	  VIEW_RESULTS=$(CURDIR)/build/eco/ide_tx_e0/e0/results VIEW_DIR=$(CURDIR)/build/views/e0
