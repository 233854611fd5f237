# Four-state run of the top level in Icarus

FOURSTATE_BUILD := $(BUILD)/fourstate
FOURSTATE_RUN   := $(PYTHON) tests/fourstate/run.py

.PHONY: fourstate fourstate-planted fourstate-counters fourstate-planted-dead-time fourstate-cases

TESTS += fourstate fourstate-planted fourstate-counters

# Power-up, PLL lock, resets, link lock and a read of IDENTITY, no X or Z on any output
fourstate:
	@scripts/run_test.sh $@ 900 $(FOURSTATE_RUN) --case identity --out $(FOURSTATE_BUILD)/identity

# The same run with the lock flag of every link receiver left without its reset must fail on led
fourstate-planted:
	@scripts/run_test.sh $@ 900 $(FOURSTATE_RUN) --case identity --plant lock --out $(FOURSTATE_BUILD)/planted

# Every packer and binner register and CLAMP_COUNT read in three commands, once after the reset and again
# once every link is live, with no X in any read value or binner output
fourstate-counters:
	@scripts/run_test.sh $@ 900 $(FOURSTATE_RUN) --case counters --repeat-us 48 --end-us 72 \
	    --out $(FOURSTATE_BUILD)/counters

# The counters run with the binner's dead times left without their clear must fail on a binner read, outside CI
fourstate-planted-dead-time:
	@scripts/run_test.sh $@ 900 $(FOURSTATE_RUN) --case counters --repeat-us 48 --end-us 72 --plant dead-time \
	    --out $(FOURSTATE_BUILD)/planted-dead-time

# Write the command and reply files again
fourstate-cases:
	$(PYTHON) tests/fourstate/make_command.py
