# Unit tests written from the specification

SPEC_BUILD := $(BUILD)/spec

.PHONY: packer-clear drift-smoke mac-update lock-rules

TESTS += packer-clear drift-smoke mac-update lock-rules

# Tags queued in the packer at a counter clear, clears at every distance from a stream's first tag
packer-clear:
	@scripts/run_test.sh $@ 180 tests/unit/packer_clear/run.sh $(SPEC_BUILD)/packer_clear

# Interval floor and clamp, chip order and stagger, busy links, pulse shape, request held by a clear
drift-smoke:
	@scripts/run_test.sh $@ 180 tests/unit/drift_smoke/run.sh $(SPEC_BUILD)/drift_smoke

# Halves of LOCAL_MAC and DEST_MAC written around frame starts with data frames flowing
mac-update:
	@scripts/run_test.sh $@ 180 tests/unit/mac_update/run.sh $(SPEC_BUILD)/mac_update

# Exhaustive CRC pass map of all-idle streams and hunts from all 160 offsets in every coarse[19:16] region
lock-rules:
	@scripts/run_test.sh $@ 180 tests/unit/lock_rules/run.sh $(SPEC_BUILD)/lock_rules
