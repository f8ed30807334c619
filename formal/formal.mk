# Register handshake proof

FORMAL_BUILD := $(CURDIR)/build/formal
FORMAL_D0_RTL ?= $(D0_BUILD)/rtl
FORMAL_RELEASED_RTL ?= $(CURDIR)/rtl

# The released handshake fails first on an access carried out on the edge at
# which the core reset acts, a few steps ahead of its second execution
FORMAL_RELEASED_FAILS := no_execution_in_core_reset

.PHONY: formal-d0 formal-released

# Prove every property on D0's RTL
formal-d0: d0-rtl
	@echo "formal-d0: proving the register handshake on $(FORMAL_D0_RTL)"
	@mkdir -p $(FORMAL_BUILD)
	cd formal && HANDSHAKE_RTL=$(FORMAL_D0_RTL) sby -f -d $(FORMAL_BUILD)/d0 handshake.sby d0
	@echo "formal-d0: every property proved ($$(cut -d' ' -f3 $(FORMAL_BUILD)/d0/status) s)"

# Find the released handshake's counterexample, and only that one
formal-released:
	@echo "formal-released: the proof on $(FORMAL_RELEASED_RTL) must fail on $(FORMAL_RELEASED_FAILS)"
	@mkdir -p $(FORMAL_BUILD)
	@code=0; \
	(cd formal && HANDSHAKE_RTL=$(FORMAL_RELEASED_RTL) sby -f -d $(FORMAL_BUILD)/released handshake.sby released) || code=$$?; \
	result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/released/status 2>/dev/null || true); \
	failed=$$(sed -n 's/.*summary: *failed assertion handshake_proof\.\([a-z0-9_]*\) .*/\1/p' \
	  $(FORMAL_BUILD)/released/logfile.txt 2>/dev/null | sort -u | xargs || true); \
	echo "formal-released: sby returned $$code (status $${result:-missing}), failing property: $${failed:-none}"; \
	if [ "$$code" != 2 ] || [ "$$result" != FAIL ] || [ "$$failed" != "$(FORMAL_RELEASED_FAILS)" ]; then \
	  echo "formal-released: FAIL, expected a counterexample to $(FORMAL_RELEASED_FAILS) alone"; \
	  exit 1; \
	fi
	$(PYTHON) formal/trace_events.py $(FORMAL_BUILD)/released/engine_0/trace.vcd
	@echo "formal-released: counterexample to $(FORMAL_RELEASED_FAILS) found as expected"
