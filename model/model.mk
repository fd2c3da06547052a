MODEL_DIR := build/model
MODEL_SOURCES := model/rcc_messages.m model/rcc_bank_pipeline.m
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# Each switch turns off one rule of the protocol, and its run must fail.
MODEL_MUTANTS := \
  rcc_messages.MASK_UPDATE rcc_messages.DROP_ON_READ rcc_messages.STALL_RULE \
  rcc_messages.FORCED_POST rcc_messages.STICKY_TICKET \
  rcc_bank_pipeline.MASK_UPDATE rcc_bank_pipeline.DROP_ON_READ rcc_bank_pipeline.BYPASS_DEPTH

.PHONY: model model-mutants

model: $(MODEL_DIR)/rcc_messages.log $(MODEL_DIR)/rcc_bank_pipeline.log

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and the status line is checked as well.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	./$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	grep -A 2 "State Space Explored" $@.tmp
	mv $@.tmp $@

# A switch is a boolean set to false, or the bypass depth cut to one.
model-mutants: $(foreach m,$(MODEL_MUTANTS),$(MODEL_DIR)/mutant/$(m).log)

$(MODEL_DIR)/mutant/%.log: $(MODEL_SOURCES)
	mkdir -p $(MODEL_DIR)/mutant
	sed -e 's/^  $(word 2,$(subst ., ,$*)) : true;/  $(word 2,$(subst ., ,$*)) : false;/' \
	    -e 's/^  $(word 2,$(subst ., ,$*)) : 2;/  $(word 2,$(subst ., ,$*)) : 1;/' \
	    model/$(word 1,$(subst ., ,$*)).m > $(MODEL_DIR)/mutant/$*.m
	! cmp -s model/$(word 1,$(subst ., ,$*)).m $(MODEL_DIR)/mutant/$*.m
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/mutant/$*.c $(MODEL_DIR)/mutant/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/mutant/$*.verifier $(MODEL_DIR)/mutant/$*.c -lpthread
	if ./$(MODEL_DIR)/mutant/$*.verifier > $@.tmp 2>&1; then echo "$* passed but must fail"; exit 1; fi
	grep -q "error(s) found" $@.tmp
	grep -m 1 -A 2 "error trace for" $@.tmp
	mv $@.tmp $@
