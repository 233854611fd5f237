# Resets, mid-traffic counter clears and a held eth_tx at the top level, outside CI

TOP_RESETS := top-reset-board top-reset-core top-reset-link0 top-reset-link1 top-reset-link2 top-reset-link3 \
              top-reset-eth-tx top-reset-eth-rx top-mid-clear top-eth-tx-hold

.PHONY: top-resets $(TOP_RESETS)

top-resets: $(TOP_RESETS)

$(TOP_RESETS):
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(BUILD)/top/runs/$@
