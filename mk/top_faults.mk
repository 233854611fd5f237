# Chip faults and link scenarios at the top level, outside CI

TOP_FAULTS := top-chip-clock-stop top-chip-clock-stop-short top-skew-rejoin top-skew-rejoin-short \
              top-skew-rejoin-late-start top-all-links-lost

.PHONY: top-faults $(TOP_FAULTS)

top-faults: $(TOP_FAULTS)

# Run the scenario, then measure recovery and tag times even when the run failed
$(TOP_FAULTS):
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(BUILD)/top/runs/$@ || status=1; \
	$(PYTHON) tests/top/recovery.py $(BUILD)/top/runs/$@ || status=1; \
	exit $$status
