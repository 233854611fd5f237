# Synthesis, packing and place and route of the whole design

FLOW        := $(BUILD)/flow
RTL_FILES    = $(sort $(shell find rtl -name '*.v'))
LPF         := constraints/tt.lpf
DEVICE_ARGS := --85k --package CABGA554 --speed 7
SEEDS       ?= 1 2 3 4
SEED_MAIN   ?= 1
PNR_MINUTES ?= 120
FLOORPLAN   ?=

.PHONY: synth pack pnr synth-check

# Synthesize the whole design
synth: $(FLOW)/tt_top.json

$(FLOW)/tt_top.json: FORCE
	@mkdir -p $(FLOW)
	@$(PYTHON) scripts/stage.py $(FLOW)/synth.stamp --in $(RTL_FILES) scripts/synth.tcl \
	    --out $@ $(FLOW)/synth.log -- \
	    env RTL_FILES="$(RTL_FILES)" OUT=$@ yosys -q -l $(FLOW)/synth.log -c scripts/synth.tcl

# Pack for the device with the real pinout
pack: $(FLOW)/pack.log

$(FLOW)/pack.log: $(FLOW)/tt_top.json FORCE
	@$(PYTHON) scripts/stage.py $(FLOW)/pack.stamp --in $< $(LPF) --out $@ -- \
	    sh -c 'nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --pack-only -l $@ >/dev/null 2>&1 || { tail -n 30 $@; exit 1; }'
	@$(PYTHON) scripts/check_pack.py $@

# Place and route on every seed side by side, stopping any seed past the
# limit. FLOORPLAN=scripts/floorplan.py fixes every memory on its site; the
# release run at 5f935bf leaves them free.
pnr: $(FLOW)/tt_top.json
	@$(PYTHON) scripts/pnr.py --json $< --lpf $(LPF) --out $(FLOW)/pnr --seeds $(SEEDS) --main $(SEED_MAIN) \
	    --minutes $(PNR_MINUTES) --floorplan "$(FLOORPLAN)"

FORCE:

# Lint the whole design against the primitive models
TESTS += lint-rtl synth-pack

lint-rtl:
	@scripts/run_test.sh $@ 600 verilator --lint-only -Wall --timing -Wno-fatal --top-module tt_top \
	    -Wno-DECLFILENAME -Wno-SYNCASYNCNET $(wildcard sim/ecp5/*.v) $(RTL_FILES) --Werror-WIDTH --Werror-LATCH --Werror-MULTIDRIVEN --Werror-UNDRIVEN

synth-pack:
	@scripts/run_test.sh $@ 1800 $(MAKE) --no-print-directory synth pack
