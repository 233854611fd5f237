# Unit tests written from the specification

SPEC_BUILD := $(BUILD)/spec

.PHONY: packer-clear

TESTS += packer-clear

# Tags queued in the packer at a counter clear, clears at every distance from a stream's first tag
packer-clear:
	@scripts/run_test.sh $@ 180 tests/unit/packer_clear/run.sh $(SPEC_BUILD)/packer_clear
