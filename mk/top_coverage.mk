# Top-level scenarios for the drift tracker and the control path's error cases

.PHONY: top-drift-short top-control-errors

TESTS += top-drift-short top-control-errors

# Drift tracking with a peak over a due pulse on two links, then the reference counts,
# and WITHHELD_k read as 0 after a write that clears it
top-drift-short:
	@scripts/run_test.sh $@ 1200 sh -c 'status=0; \
	    $(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(BUILD)/top/runs/$@ || status=1; \
	    $(PYTHON) tests/top/rates.py $(BUILD)/top/runs/$@ --max-latency-us 100 --need-registers --no-drops \
	        --max-reference-share 1 --min-reference-frames 8 --frames-per-pulse 8 || status=1; \
	    exit $$status'

# RX_ER, an over-long frame, unused link offsets and a full command ring under an eth_tx hold
top-control-errors:
	@scripts/run_test.sh $@ 1200 $(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(BUILD)/top/runs/$@
