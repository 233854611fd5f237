# Calibration swaps, stalls and drift tracking at the top level, outside CI

LANE_RUNS = $(BUILD)/top/runs
LANES := $(PYTHON) tests/top/lanes.py

.PHONY: top-lanes top-cal-swap top-cal-stall top-drift

top-lanes: top-cal-swap top-cal-stall top-drift

# Run the scenario, then report rates, rounds and the tag balance even when the run failed
top-cal-swap:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LANE_RUNS)/$@ || status=1; \
	$(RATES) $(LANE_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --frames-per-pulse 8 || status=1; \
	$(LANES) $(LANE_RUNS)/$@ --min-rounds 3 --max-stall 0 --burst-lanes 0 --no-losses || status=1; \
	exit $$status

top-cal-stall:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LANE_RUNS)/$@ || status=1; \
	$(RATES) $(LANE_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --frames-per-pulse 8 || status=1; \
	$(LANES) $(LANE_RUNS)/$@ --min-rounds 3 --stall-lanes 0 --burst-lanes 0 --no-losses || status=1; \
	exit $$status

top-drift:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LANE_RUNS)/$@ || status=1; \
	$(RATES) $(LANE_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --max-reference-share 1 \
	    --min-reference-frames 8 --frames-per-pulse 8 || status=1; \
	$(LANES) $(LANE_RUNS)/$@ --min-rounds 3 --max-stall 0 --no-losses || status=1; \
	exit $$status
