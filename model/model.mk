MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODELS = fpc_msg fpc_pipe

# variant, model it comes from, constant as changed, expected outcome
VARIANTS = fpc_msg_lowest_slot fpc_pipe_same_cycle_admission
fpc_msg_lowest_slot_FROM = fpc_msg
fpc_msg_lowest_slot_EDIT = s/LOWEST_SLOT_FALLBACK : false;/LOWEST_SLOT_FALLBACK : true;/
fpc_msg_lowest_slot_EXPECT = PRESENT with an address other than the sequential answer
fpc_pipe_same_cycle_admission_FROM = fpc_pipe
fpc_pipe_same_cycle_admission_EDIT = s/ADMISSION_AFTER_WALK : true;/ADMISSION_AFTER_WALK : false;/
fpc_pipe_same_cycle_admission_EXPECT = response dropped, no free place

.PHONY: model model-variants $(MODELS:%=model-%) $(VARIANTS:%=model-%)

model: $(MODELS:%=model-%)

model-variants: $(VARIANTS:%=model-%)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a model passes only when the verifier exits cleanly and says so
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

$(foreach variant,$(VARIANTS),$(eval $(MODEL_BUILD)/$(variant).m: model/$($(variant)_FROM).m))

# the edit must change the model, or the variant would rerun it unchanged
$(VARIANTS:%=$(MODEL_BUILD)/%.m):
	mkdir -p $(MODEL_BUILD)
	sed '$($(basename $(notdir $@))_EDIT)' $< > $@
	! cmp -s $< $@

$(VARIANTS:%=model-%): model-%: $(MODEL_BUILD)/%
	-$< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q '$($*_EXPECT)' $(MODEL_BUILD)/$*.log || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
