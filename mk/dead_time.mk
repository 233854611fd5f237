# Dead-time suppression: the binner's unit test and the top-level scenarios

DEAD_TIME_BUILD = $(BUILD)/dead_time
DEAD_TIME_RUNS = $(BUILD)/top/runs

TOP_DEAD_TIME_RESETS := top-deadtime-reset-board top-deadtime-reset-core top-deadtime-reset-link0 \
                        top-deadtime-reset-link1 top-deadtime-reset-link2 top-deadtime-reset-link3 \
                        top-deadtime-reset-eth-tx top-deadtime-reset-eth-rx

.PHONY: binner-deadtime top-deadtime top-deadtime-all top-deadtime-rates top-deadtime-resets \
        top-peak-deadtime top-sustained-deadtime $(TOP_DEAD_TIME_RESETS)

TESTS += binner-deadtime top-deadtime

# Every case of the rule against the testbench's own reference, then planted reference errors
binner-deadtime:
	@scripts/run_test.sh $@ 600 tests/unit/binner_deadtime/run.sh $(DEAD_TIME_BUILD)/binner_deadtime $(BINNER_RTL)

# Dead times per channel, bursts inside and at the dead time, a write, a counter clear and a link reset in traffic
top-deadtime:
	@scripts/run_test.sh $@ 1200 $(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(DEAD_TIME_RUNS)/$@

# Full-length runs and resets with dead times on every channel, outside CI
top-all: top-deadtime-all

top-deadtime-all: top-deadtime-rates top-deadtime-resets

top-deadtime-rates: top-peak-deadtime top-sustained-deadtime

top-deadtime-resets: $(TOP_DEAD_TIME_RESETS)

# Run the scenario, then report its rates, latency and drops even when the run failed
top-peak-deadtime:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(DEAD_TIME_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/rates.py $(DEAD_TIME_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops \
	    --frames-per-pulse 8 || status=1; \
	exit $$status

top-sustained-deadtime:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(DEAD_TIME_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/rates.py $(DEAD_TIME_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops \
	    --rate-from-us 100 --rate-to-us 1050 --max-reference-share 1 --min-reference-frames 8 \
	    --frames-per-pulse 8 || status=1; \
	exit $$status

$(TOP_DEAD_TIME_RESETS):
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(DEAD_TIME_RUNS)/$@
