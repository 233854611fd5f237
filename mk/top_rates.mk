# Full-length top-level runs at the stated rates, outside CI

RATE_RUNS = $(BUILD)/top/runs
RATES := $(PYTHON) tests/top/rates.py

.PHONY: top-rates top-peak top-sustained top-latency-worst

top-rates: top-peak top-sustained top-latency-worst

# Run the scenario, then report its rates and latency even when the run failed
top-peak:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(RATE_RUNS)/$@ || status=1; \
	$(RATES) $(RATE_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --frames-per-pulse 8 || status=1; \
	exit $$status

top-sustained:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(RATE_RUNS)/$@ || status=1; \
	$(RATES) $(RATE_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --rate-from-us 100 \
	    --rate-to-us 1050 --max-reference-share 1 --min-reference-frames 8 --frames-per-pulse 8 || status=1; \
	exit $$status

top-latency-worst:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(RATE_RUNS)/$@ || status=1; \
	$(RATES) $(RATE_RUNS)/$@ --max-latency-us 100 --need-registers --max-down-us 2 \
	    --max-recovery-us 1000 || status=1; \
	exit $$status
