# Count slips, the latency limit and the drain's failover at the top level, outside CI

LIMIT_RUNS = $(BUILD)/top/runs

.PHONY: top-limits top-chip-slip top-latency-limit top-failover-lag top-trigger-wander top-failover-lag-reply

top-limits: top-chip-slip top-latency-limit top-failover-lag top-trigger-wander top-failover-lag-reply

# Slips of 1, 2 and 5 sampler periods with drift tracking on, then true tag times and the slip checks
top-chip-slip:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/recovery.py $(LIMIT_RUNS)/$@ --tolerance-ps 1000 || status=1; \
	$(PYTHON) tests/top/slips.py $(LIMIT_RUNS)/$@ || status=1; \
	exit $$status

# A link 39 us behind S through the 75 M hits/s peak with a 32-register reply on the wire, then latency and drops
top-latency-limit:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/rates.py $(LIMIT_RUNS)/$@ --max-latency-us 100 --need-registers --no-drops --need-reply || status=1; \
	exit $$status

# The lagging link of top-latency-limit loses its forwarded clock while it holds C
top-failover-lag:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/rates.py $(LIMIT_RUNS)/$@ --max-latency-us 100 --need-registers --max-down-us 2 \
	    --max-recovery-us 1000 || status=1; \
	exit $$status

# Link 1's trigger edge wanders across a sampler edge, then the slot check's take-downs, SLIPS and true tag times
top-trigger-wander:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/wander.py $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/recovery.py $(LIMIT_RUNS)/$@ --tolerance-ps 1000 || status=1; \
	exit $$status

# The lagging link of top-latency-limit sees a CRC burst while a reply frame is on the wire
top-failover-lag-reply:
	@status=0; \
	$(PYTHON) tests/top/run_top.py tests/cases/top/$@.json --out $(LIMIT_RUNS)/$@ || status=1; \
	$(PYTHON) tests/top/rates.py $(LIMIT_RUNS)/$@ --max-latency-us 100 --need-registers --need-reply \
	    --need-reply-at-fault --max-down-us 2 --max-recovery-us 1000 || status=1; \
	exit $$status
