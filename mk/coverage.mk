# Line coverage of the RTL by the top-level testbench

COVERAGE := $(PYTHON) scripts/coverage.py
COVERAGE_BUILD = $(BUILD)/coverage
COVERAGE_JOBS ?= 8

# Every scenario on tt_top. top-standin runs another top and top-netlist-smoke the netlist, so both are left out.
COVERAGE_SCENARIOS := top-smoke top-control top-control-errors top-drift-short \
                      top-crc-burst top-clock-stop top-dark top-false-lock \
                      top-chip-clock-stop top-chip-clock-stop-short top-skew-rejoin top-skew-rejoin-short \
                      top-skew-rejoin-late-start top-all-links-lost top-chip-slip top-failover-lag \
                      top-cal-swap top-cal-stall top-drift top-peak top-sustained top-latency-worst top-latency-limit \
                      top-reset-board top-reset-core top-reset-link0 top-reset-link1 top-reset-link2 top-reset-link3 \
                      top-reset-eth-tx top-reset-eth-rx top-mid-clear top-eth-tx-hold \
                      top-clears-apart top-clears-close top-crc-burst-hits top-small-k top-drift-ramp \
                      top-losses-core top-losses-link top-losses-eth-tx top-losses-eth-rx \
                      top-trigger-wander top-failover-lag-reply \
                      top-deadtime top-peak-deadtime top-sustained-deadtime \
                      top-deadtime-reset-board top-deadtime-reset-core top-deadtime-reset-link0 \
                      top-deadtime-reset-link1 top-deadtime-reset-link2 top-deadtime-reset-link3 \
                      top-deadtime-reset-eth-tx top-deadtime-reset-eth-rx \
                      top-clear-lag-four top-clear-lag-packet top-clear-lag-relock top-clear-lag-core \
                      top-clear-lag-hunt
COVERAGE_RUNS := $(addprefix coverage-run-,$(COVERAGE_SCENARIOS))

.PHONY: coverage coverage-report coverage-selftest $(COVERAGE_RUNS)

# Run the scenarios on the coverage model, then merge and count even when a run failed
coverage:
	@rm -rf $(COVERAGE_BUILD)/runs $(COVERAGE_BUILD)/report
	@mkdir -p $(COVERAGE_BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(COVERAGE_JOBS) $(COVERAGE_RUNS) || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	exit $$status

coverage-report:
	@$(COVERAGE) report --runs $(COVERAGE_BUILD)/runs --out $(COVERAGE_BUILD)/report $(COVERAGE_SCENARIOS)

$(COVERAGE_RUNS): coverage-run-%:
	@echo "[coverage] $*: running"
	@mkdir -p $(COVERAGE_BUILD)/logs
	@start=$$(date +%s); \
	if $(COVERAGE) run tests/cases/top/$*.json --build $(COVERAGE_BUILD) --out $(COVERAGE_BUILD)/runs/$* \
	    > $(COVERAGE_BUILD)/logs/$*.log 2>&1; then \
	    echo "[coverage] $*: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "[coverage] $*: FAILED after $$(( $$(date +%s) - start )) s, log $(COVERAGE_BUILD)/logs/$*.log"; \
	    tail -n 5 $(COVERAGE_BUILD)/logs/$*.log | sed 's/^/    /'; \
	    exit 1; \
	fi

TESTS += coverage-selftest

# Show that the report passes a good lcov file and fails on a low total, a missing file and an unparsed line
coverage-selftest:
	@scripts/run_test.sh $@ 120 $(COVERAGE) selftest --out $(COVERAGE_BUILD)/selftest
