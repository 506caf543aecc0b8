# Protocol models, run outside CI with "make model"

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

# The refusal size runs the pipeline model with one miss entry, so that every
# fill frees the kept entry, and with enough lookups for a head to be passed over.
MODEL_REFUSAL ?= ENTRIES=1 CREDITS=1 LOOKUP_BUDGET=5 PUBLISH_BUDGET=0

MODEL_NAMES := messages pipeline pipeline_refusal
MODEL_FAULTS := messages:STALE_MASK messages:EARLY_WRITE messages:RETIRE_IN_COMMANDS \
	messages:BYPASS pipeline:STALE_MASK pipeline:FILL_NO_HOLD \
	pipeline:ANSWER_NO_PORT_HOLD pipeline:MERGE_RELEASED \
	pipeline_refusal:PORT_RESERVATION

.PHONY: model model-faults

model: $(foreach m,$(MODEL_NAMES),$(MODEL_BUILD)/$(m).pass)

model-faults: $(foreach f,$(MODEL_FAULTS),$(MODEL_BUILD)/$(subst :,_,$(f)).fail)

$(MODEL_BUILD)/%.m: model/dsc_%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_refusal.m: model/dsc_pipeline.m model/model.mk
	mkdir -p $(@D)
	sed $(foreach s,$(MODEL_REFUSAL),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\) [0-9]*;/\1 $(word 2,$(subst =, ,$(s)));/') $< > $@
	$(foreach s,$(MODEL_REFUSAL),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $@ &&) true

# A fault copy sets one switch constant to 1
define model_fault
$(MODEL_BUILD)/$(1)_$(2).m: $(MODEL_BUILD)/$(1).m
	sed 's/^\(  FAULT_$(2):\) 0;/\1 1;/' $$< > $$@
	grep -q '^  FAULT_$(2): 1;' $$@
endef
$(foreach f,$(MODEL_FAULTS),$(eval $(call model_fault,$(word 1,$(subst :, ,$(f))),$(word 2,$(subst :, ,$(f))))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier prints its progress, so only the summary is shown.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	./$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -vE 'states explored|liveness constraints' $(MODEL_BUILD)/$*.log | tail -40; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

# A fault configuration passes only when the verifier reports an error.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	! ./$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -E 'failed|deadlock|liveness' $(MODEL_BUILD)/$*.log | grep -v 'constraints' | head -3
	grep -q 'error(s) found' $(MODEL_BUILD)/$*.log
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
