# Packer, MAC, control path and register bus

ETH_BUILD := $(BUILD)/eth
ETH_RTL    = $(sort $(wildcard rtl/eth/*.v rtl/regs/*.v) rtl/io/tt_reset_copy.v)
ETH_MODELS = sim/ecp5/DP16KD.v

.PHONY: eth-lint eth-smoke eth-dpram regbus-smoke ooc-eth

TESTS += eth-lint eth-smoke eth-dpram regbus-smoke

# Lint every top of the two folders and read them into Yosys as Verilog-2005
eth-lint:
	@scripts/run_test.sh $@ 300 sh -c '\
	    for top in tt_eth tt_regbus tt_sys_regs; do \
	        echo "[eth-lint] verilator $$top"; \
	        verilator --lint-only -Wall --top-module $$top $(ETH_RTL) $(ETH_MODELS) || exit 1; \
	    done; \
	    echo "[eth-lint] yosys read_verilog"; \
	    yosys -q -p "read_verilog $(ETH_RTL); read_verilog -lib $(ETH_MODELS); hierarchy -check -top tt_eth" || exit 1'

# Tags in, RGMII out; ARP and register commands in, replies out
eth-smoke:
	@scripts/run_test.sh $@ 900 tests/unit/eth_smoke/run.sh $(ETH_BUILD)/eth_smoke

# DP16KD buffer RAM and its model against the inferred RAM and Yosys's own mapping
eth-dpram:
	@scripts/run_test.sh $@ 600 tests/unit/eth_smoke/run_dpram.sh $(ETH_BUILD)/eth_dpram

# Decode, holes, time-out, self-clearing control, slot latch and clamps, four-state,
# the select seen by each block, and a planted lingering select
regbus-smoke:
	@scripts/run_test.sh $@ 300 tests/unit/regbus_smoke/run.sh $(ETH_BUILD)/regbus_smoke

# Time each domain's logic alone, out of context, at one third above its
# clock, each run within PNR_MINUTES
ETH_OOC       := $(ETH_BUILD)/ooc
ETH_OOC_UNITS := tt_packer tt_ctrl tt_packer_regs tt_regbus tt_sys_regs tt_eth_tx tt_eth_rx tt_eth
ETH_SEED      ?= 1
ETH_CLOCKS_tt_eth_tx := --freq 166
ETH_CLOCKS_tt_eth_rx := --freq 166
ETH_CLOCKS_tt_eth    := --pre-pack $(ETH_OOC)/clocks.py

.SECONDARY: $(ETH_OOC_UNITS:%=$(ETH_OOC)/%.json)

ooc-eth: $(ETH_OOC_UNITS:%=$(ETH_OOC)/%.pnr.log)
	@for unit in $(ETH_OOC_UNITS); do \
	    echo "[ooc-eth] $$unit"; \
	    grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" $(ETH_OOC)/$$unit.pnr.log | sed 's/^Info: *//; s/^ERROR: *//' | tail -n 7; \
	done

$(ETH_OOC)/%.json: $(ETH_RTL)
	@mkdir -p $(ETH_OOC)
	@echo "[ooc-eth] synthesizing $*"
	@yosys -q -l $(ETH_OOC)/$*.synth.log -p "read_verilog -DSYNTHESIS $(ETH_RTL); \
	    synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(ETH_OOC)/$*.stat stat"

$(ETH_OOC)/clocks.py:
	@mkdir -p $(ETH_OOC)
	@printf 'ctx.addClock("clk_core", 100)\nctx.addClock("clk_eth_tx", 166)\nctx.addClock("clk_eth_rx", 166)\n' >$@

$(ETH_OOC)/%.pnr.log: $(ETH_OOC)/%.json $(ETH_OOC)/clocks.py
	@echo "[ooc-eth] placing and routing $* on seed $(ETH_SEED)"
	@PNR_MINUTES=$(PNR_MINUTES) scripts/pnr_limit.sh "ooc-eth $*" $@.failed \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --out-of-context --placer static \
	    --seed $(ETH_SEED) $(or $(ETH_CLOCKS_$*),--freq 100) -l $@.part || \
	    { grep -E "ERROR|Max frequency" $@.part | tail -n 4; mv $@.part $@.failed; exit 1; }
	@mv $@.part $@
