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

# Restart-frame count of the reader against its own reference of the rule,
# then a count saturating at 3, which must fail. The frame read in the cycle
# that ends at the restart limit runs as a target of its own.
TESTS += link-restart-count link-restart-count-limit

link-restart-count:
	@scripts/run_test.sh $@ 180 tests/unit/restart_count/run.sh $(BUILD)/restart-count/test

link-restart-count-limit:
	@scripts/run_test.sh $@ 120 tests/unit/restart_count/run.sh $(BUILD)/restart-count/limit limit_edge

# The same cases on the reader of an earlier commit, which must fail, outside CI
RESTART_COUNT_OLD ?= 9028cec

.PHONY: link-restart-count-old
link-restart-count-old:
	tests/unit/restart_count/old_reader.sh $(BUILD)/restart-count/old-reader $(RESTART_COUNT_OLD)

# Out-of-context place and route and the smoke test at all 160 frame
# boundaries, outside CI
.PHONY: link-ooc link-sweep
link-ooc:
	scripts/link/ooc.sh

link-sweep:
	OFFSETS="$$(seq 0 159)" JOBS=12 tests/unit/link_smoke/run.sh
