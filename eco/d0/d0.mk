# Revision D0: the register port safe at a 4-cycle core reset, by a
# functional ECO on revision B0's signed-off database
#
# D0's RTL and bench are copies of the released ones with the patches in
# eco/d0 applied (make d0-sources); the released files stay as they are.
# Included by the project's Makefile.

D0_BUILD := $(CURDIR)/build/d0
D0_RUN := ide_tx_d0

.PHONY: d0-sources d0-rtl d0-tb d0-synth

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

# D0's RTL synthesized by the flow's own synthesis step, for the sign-off's
# equivalence check of the ECO's netlist
d0-synth: d0-rtl
	$(FLOW) synth RTL_DIR=$(D0_BUILD)/rtl BUILD=$(CURDIR)/build/flow/$(D0_RUN) NUM_CORES=4
