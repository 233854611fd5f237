# Drain protocol and restart count models

MURPHI_BUILD  := $(BUILD)/murphi
MURPHI_MODELS := queue_messages queue_pipeline restart_count

.PHONY: murphi murphi-mutants

model: murphi

# Check every model to completion, each within five minutes. The pipeline
# model is first run with a 3 s limit, which must stop it, to show that the
# limit fails a run.
murphi:
	@echo "[murphi] planted: queue_pipeline with a 3 s limit"
	@MURPHI_LIMIT=3 model/murphi/check.sh $(CURDIR)/model/murphi/queue_pipeline.m $(MURPHI_BUILD)/limit expect-timeout
	@for name in $(MURPHI_MODELS); do \
	    model/murphi/check.sh $(CURDIR)/model/murphi/$$name.m $(MURPHI_BUILD) || exit 1; \
	done

# Turn each rule of the design off in turn. Every copy must fail. An entry
# model:A+B turns off every switch it names.
MURPHI_MUTANTS := queue_messages:LATE_RULE queue_messages:BLOCK_RULE queue_messages:JOIN_RULE \
                  queue_messages:LIVE_RULE queue_pipeline:BLOCK_RULE queue_pipeline:BLOCK_SEES_WRITE \
                  queue_pipeline:JOIN_AT_CAP \
                  restart_count:COUNT_UNLOCKED_RULE restart_count:COUNT_UNLOCKED_RULE+WIDE_COUNT_RULE \
                  restart_count:RESET_UNKNOWN_RULE restart_count:HOLD_RULE restart_count:WIDE_COUNT_RULE \
                  restart_count:EXPECTS_FRAME_RULE

murphi-mutants:
	@mkdir -p $(MURPHI_BUILD)/mutants
	@for mutant in $(MURPHI_MUTANTS); do \
	    name=$${mutant%%:*}; rules=$${mutant#*:}; copy=$${name}_$$(echo $$rules | tr + _); \
	    cp model/murphi/$$name.m $(MURPHI_BUILD)/mutants/$$copy.m; \
	    for rule in $$(echo $$rules | tr + ' '); do \
	        grep -q "^  $$rule: true;" $(MURPHI_BUILD)/mutants/$$copy.m || { echo "[murphi] $$rule not found in $$name"; exit 1; }; \
	        sed -i "s/^  $$rule: true;/  $$rule: false;/" $(MURPHI_BUILD)/mutants/$$copy.m; \
	    done; \
	    model/murphi/check.sh $(abspath $(MURPHI_BUILD))/mutants/$$copy.m $(MURPHI_BUILD)/mutants expect-error || exit 1; \
	done
