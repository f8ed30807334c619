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

# Find the released handshake's counterexamples, and only those
# With every property, the released handshake fails first on an access carried
# out on the edge at which the core reset acts. With no_second_execution alone
# (task released_twice) it fails on the access carried out again after a
# 4-cycle core reset, the case of the erratum.
define formal_expect_failure
@code=0; \
(cd formal && HANDSHAKE_RTL=$(FORMAL_RELEASED_RTL) sby -f -d $(FORMAL_BUILD)/$(1) handshake.sby $(1)) || code=$$?; \
result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)/status 2>/dev/null || true); \
failed=$$(sed -n 's/.*summary: *failed assertion handshake_proof\.\([a-z0-9_]*\) .*/\1/p' \
  $(FORMAL_BUILD)/$(1)/logfile.txt 2>/dev/null | sort -u | xargs || true); \
echo "formal-released: task $(1): sby returned $$code (status $${result:-missing}), failing property: $${failed:-none}"; \
if [ "$$code" != 2 ] || [ "$$result" != FAIL ] || [ "$$failed" != "$(2)" ]; then \
  echo "formal-released: FAIL, expected a counterexample to $(2) alone"; \
  exit 1; \
fi
$(PYTHON) formal/trace_events.py $(FORMAL_BUILD)/$(1)/engine_0/trace.vcd
endef

formal-released:
	@echo "formal-released: the proof on $(FORMAL_RELEASED_RTL) must fail on $(FORMAL_RELEASED_FAILS), and on no_second_execution alone"
	@mkdir -p $(FORMAL_BUILD)
	$(call formal_expect_failure,released,$(FORMAL_RELEASED_FAILS))
	$(call formal_expect_failure,released_twice,no_second_execution)
	@echo "formal-released: counterexamples to $(FORMAL_RELEASED_FAILS) and no_second_execution found as expected"
