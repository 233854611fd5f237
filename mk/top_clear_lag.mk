# Counter clears of a chip whose frames lag, at the top level (CI)

TOP_CLEAR_LAG := top-clear-lag-four top-clear-lag-packet top-clear-lag-relock top-clear-lag-core top-clear-lag-hunt

.PHONY: top-clear-lag $(TOP_CLEAR_LAG)

TESTS += $(TOP_CLEAR_LAG)

top-all: top-clear-lag

top-clear-lag: $(TOP_CLEAR_LAG)

# What each scenario's counter clears must find link 1: locked, or unlocked after its reset
top-clear-lag-four: FINDS = locked,locked,locked,locked
top-clear-lag-packet: FINDS = locked,locked,locked,locked
top-clear-lag-relock: FINDS = unlocked,locked
top-clear-lag-core: FINDS = locked
top-clear-lag-hunt: FINDS = unlocked,locked,locked,locked,locked,locked,locked,locked,locked,locked

# Run the scenario, then show the clears and the restart frames of link 1 even when the run failed
$(TOP_CLEAR_LAG):
	@scripts/run_test.sh $@ 900 sh -c 'status=0; \
	    $(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(BUILD)/top/runs/$@ || status=1; \
	    $(PYTHON) tests/top/clear_lag.py $(BUILD)/top/runs/$@ --finds $(FINDS) || status=1; \
	    exit $$status'
