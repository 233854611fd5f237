# Release run, outside CI: CI, make pnr, make top-all, coverage, the netlist
# smoke test, the four-state run, the growth check, make model and every
# planted-fault row

.PHONY: release

release:
	$(PYTHON) scripts/release.py --out $(BUILD)/release-run
