# Project's own sign-off checks
#
# Usage, from the project's root (include this file or run it with make -f):
#   make -f scripts/own/own.mk own-checks NETLIST=stitched.v ODB=db.odb SDC=constraints/ide_tx.sdc
# NETLIST is the scan-stitched netlist and ODB the database that it came from.
# SDC may list several files, read in order.
# Without NETLIST, the netlist is written from ODB into build/own/. Each check
# ends with a PASS or FAIL line, and the target fails when any of them fails.
# OWN_THREADS caps OpenROAD's threads.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OWN_BUILD ?= $(OWN_ROOT)/build/own
OWN_THREADS ?= 3
ODB ?= $(OWN_ROOT)/build/flow/ide_tx/results/6_final.odb
SDC ?= $(OWN_ROOT)/constraints/ide_tx.sdc
OWN_NETLIST = $(or $(NETLIST),$(OWN_BUILD)/$(basename $(notdir $(ODB))).v)

.PHONY: own-checks own-scan-flush own-reset-xcheck own-targets

own-checks:
	@status=0; \
	for check in own-scan-flush own-reset-xcheck own-targets; do \
	  $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own/own.mk $$check \
	    NETLIST=$(OWN_NETLIST) ODB=$(ODB) SDC="$(SDC)" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# Write the netlist of a database that has none beside it, without fill, decap and taps
$(OWN_BUILD)/%.v: $(ODB)
	mkdir -p $(OWN_BUILD)
	printf '%s\n' 'read_db $(ODB)' \
	  'set physical {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  '  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$$master getName]]} { lappend physical [$$master getName] } } }' \
	  'write_verilog -remove_cells $$physical $@' > $(OWN_BUILD)/write_netlist.tcl
	openroad -no_init -exit -threads $(OWN_THREADS) $(OWN_BUILD)/write_netlist.tcl > $(OWN_BUILD)/write_netlist.log 2>&1 \
	  || { tail -5 $(OWN_BUILD)/write_netlist.log; exit 1; }

own-scan-flush: $(OWN_NETLIST)
	$(OWN_ROOT)/scripts/own/scan_flush.sh $(OWN_NETLIST) $(OWN_BUILD)/scan_flush

own-reset-xcheck: $(OWN_NETLIST)
	$(OWN_ROOT)/scripts/own/reset_xcheck.sh $(OWN_NETLIST) $(OWN_BUILD)/reset_xcheck

own-targets:
	mkdir -p $(OWN_BUILD)/targets
	cd $(OWN_BUILD)/targets && ODB=$(abspath $(ODB)) SDC="$(abspath $(SDC))" \
	  openroad -no_init -exit -threads $(OWN_THREADS) $(OWN_ROOT)/scripts/own/targets.tcl 2>&1 \
	  | tee $(OWN_BUILD)/targets/targets.log | grep '^targets'
