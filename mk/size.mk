# Unit sizes out of context and their growth

SIZE_BUILD    := $(BUILD)/size
SIZE_BASELINE := runs/size-baseline.csv
SIZE_UNITS    := --unit binner=tt_binner --unit registers=tt_ctrl+tt_regbus+tt_sys_regs

.PHONY: unit-size growth-check size-baseline growth-planted

TESTS += growth-planted

# Synthesize and pack each unit alone
unit-size:
	@$(PYTHON) scripts/unit_size.py ooc --out $(SIZE_BUILD) $(SIZE_UNITS) --rtl $(RTL_FILES)

# Fail if a unit grew by more than a tenth of its baseline
growth-check: unit-size
	@$(PYTHON) scripts/unit_size.py check $(SIZE_BUILD)/units.json --baseline $(SIZE_BASELINE)

# Rewrite the committed baseline from a fresh run
size-baseline: unit-size
	@$(PYTHON) scripts/unit_size.py baseline $(SIZE_BUILD)/units.json --out $(SIZE_BASELINE)

# Planted over-budget sizes must fail the check and good ones pass
growth-planted:
	@scripts/run_test.sh $@ 300 tests/cases/size/run.sh $(SIZE_BUILD)/planted
