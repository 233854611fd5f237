# Link receiver

LINK_RTL := $(sort $(wildcard rtl/link/*.v))
LINK_BUILD := $(BUILD)/link

TESTS += link-lint link-smoke link-synth

link-lint:
	@scripts/run_test.sh $@ 120 scripts/link/lint.sh

link-smoke:
	@scripts/run_test.sh $@ 600 tests/unit/link_smoke/run.sh

link-synth:
	@scripts/run_test.sh $@ 300 scripts/link/synth.sh

# Each cause of a hold asserted again from HOLD_RELEASE, then the flush rule
# from HOLD_IDLE only, which must fail
TESTS += link-hold-again

link-hold-again:
	@scripts/run_test.sh $@ 300 tests/unit/hold_again/run.sh $(LINK_BUILD)/hold_again

# Out-of-context place and route and the smoke test at all 160 frame
# boundaries, outside CI
.PHONY: link-ooc link-sweep
link-ooc:
	scripts/link/ooc.sh

link-sweep:
	OFFSETS="$$(seq 0 159)" JOBS=12 tests/unit/link_smoke/run.sh
