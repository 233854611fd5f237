# Calendar queue and drain

QUEUE_RTL   := rtl/queue/tt_queue.v rtl/queue/tt_queue_bank.v rtl/io/tt_reset_copy.v
QUEUE_BUILD := $(BUILD)/queue
QUEUE_SEEDS ?= 1 2 3 4

TESTS += queue-lint queue-smoke queue-window

.PHONY: queue-lint queue-smoke queue-overload queue-window ooc-queue

queue-lint:
	@scripts/run_test.sh $@ 300 sh -c '\
	    echo "[queue-lint] verilator"; \
	    verilator --lint-only -Wall --top-module tt_queue $(QUEUE_RTL) || exit 1; \
	    echo "[queue-lint] yosys read_verilog"; \
	    yosys -q -p "read_verilog $(QUEUE_RTL); hierarchy -check -top tt_queue" || exit 1'

# Random traffic and the directed cases from the drain protocol models
queue-smoke:
	@scripts/run_test.sh $@ 900 tests/unit/queue_smoke/run.sh $(QUEUE_BUILD)/smoke

# Four lanes writing far above the link rate through a long packer stall
queue-overload:
	@mkdir -p $(QUEUE_BUILD)/overload
	iverilog -g2005 -Wall -Wno-timescale -o $(QUEUE_BUILD)/overload/tb tests/unit/queue_smoke/tb_queue.v $(QUEUE_RTL)
	vvp -n $(QUEUE_BUILD)/overload/tb +seed=1 +cycles=40000 +write_percent=60

# The same overload with a quiet end of 12,000 cycles, long enough for the
# youngest entry to go stale (7,500 cycles) and leave a full bank (4,096 pops)
queue-window:
	@mkdir -p $(QUEUE_BUILD)/window
	@scripts/run_test.sh $@ 300 sh -c '\
	    echo "[queue-window] compiling"; \
	    iverilog -g2005 -Wall -Wno-timescale -o $(QUEUE_BUILD)/window/tb tests/unit/queue_smoke/tb_queue.v $(QUEUE_RTL) || exit 1; \
	    for seed in 1 2; do \
	        echo "[queue-window] seed $$seed"; \
	        vvp -n $(QUEUE_BUILD)/window/tb +seed=$$seed +cycles=40000 +write_percent=60 +quiet=12000 || exit 1; \
	    done'

# Time the queue alone at 100 MHz, one seed per core. A seed that does not
# finish within PNR_MINUTES or misses 100 MHz fails the target. The memories
# are fixed on their sites of the whole design's floorplan, because the
# static placer can stack the twin blocks of a bank and then never legalise.
ooc-queue:
	@mkdir -p $(QUEUE_BUILD)/ooc
	yosys -q -l $(QUEUE_BUILD)/ooc/synth.log -p "read_verilog $(QUEUE_RTL); \
	    synth_ecp5 -nowidelut -top tt_queue -json $(QUEUE_BUILD)/ooc/tt_queue.json"
	@for seed in $(QUEUE_SEEDS); do \
	    rm -f $(QUEUE_BUILD)/ooc/pnr-$$seed.log; \
	    PNR_MINUTES=$(PNR_MINUTES) scripts/pnr_limit.sh "ooc-queue seed $$seed" $(QUEUE_BUILD)/ooc/pnr-$$seed.log \
	        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --pre-place scripts/floorplan.py --freq 100 --seed $$seed \
	        --json $(QUEUE_BUILD)/ooc/tt_queue.json \
	        --report $(QUEUE_BUILD)/ooc/report-$$seed.json -l $(QUEUE_BUILD)/ooc/pnr-$$seed.log & \
	done; wait
	@fail=0; for seed in $(QUEUE_SEEDS); do \
	    log=$(QUEUE_BUILD)/ooc/pnr-$$seed.log; \
	    result=$$(grep "Max frequency for clock 'clk'" $$log 2>/dev/null | tail -n 1 | sed 's/^Info: //'); \
	    if ! grep -q "Program finished normally" $$log 2>/dev/null; then \
	        echo "[ooc-queue] seed $$seed: FAIL, did not finish (limit $(PNR_MINUTES) min)"; fail=1; \
	    elif echo "$$result" | grep -q PASS; then \
	        echo "[ooc-queue] seed $$seed: $$result"; \
	    else \
	        echo "[ooc-queue] seed $$seed: FAIL, $${result:-no figure}"; fail=1; \
	    fi; \
	done; exit $$fail
