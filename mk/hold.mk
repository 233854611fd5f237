# Hold check of the routed design

HOLD_BUILD := $(BUILD)/hold

.PHONY: hold-planted paths-selftest

TESTS += hold-planted paths-selftest

# A pair whose capture clock runs late through fabric routing must fail hold
# in nextpnr and in the STA, and its twin with the late launch clock must pass
hold-planted:
	@scripts/run_test.sh $@ 300 tests/cases/hold/run.sh $(HOLD_BUILD)/planted

# The setup path tables of a saved STA log must match nextpnr's own figures,
# and a truncated or garbled log, a missing clock or a path that differs
# from nextpnr's critical path must fail
paths-selftest:
	@scripts/run_test.sh $@ 120 $(PYTHON) tests/cases/paths/selftest.py $(HOLD_BUILD)/paths-selftest
