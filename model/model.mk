MODEL_DIR := build/model
MODEL_SOURCES := model/rcc_messages.m model/rcc_bank_pipeline.m
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# Each switch turns off one rule of the protocol, and its run must fail. A third field sets a
# constant to that value instead, as the bypass depth cut from three words to two and to one.
MODEL_MUTANTS := \
  rcc_messages.MASK_UPDATE rcc_messages.DROP_ON_READ rcc_messages.STALL_RULE \
  rcc_messages.FORCED_POST rcc_messages.STICKY_TICKET \
  rcc_bank_pipeline.MASK_UPDATE rcc_bank_pipeline.DROP_ON_READ rcc_bank_pipeline.NEAREST_FIRST \
  rcc_bank_pipeline.BYPASS_DEPTH.2 rcc_bank_pipeline.BYPASS_DEPTH.1 rcc_bank_pipeline.SPEND_CREDIT

.PHONY: model model-mutants

model: $(MODEL_DIR)/rcc_messages.log $(MODEL_DIR)/rcc_bank_pipeline.log \
  $(MODEL_DIR)/rcc_bank_pipeline_wide.log

# The wide run gives queue 1 its message and checks safety alone, because its liveness proof
# runs far past five minutes. It loses no record before the bank, which the main run covers,
# since with a lost record it takes close to four minutes. Its fourth update can find every
# skid credit spent, so it turns on the cover of an update that waits for one.
$(MODEL_DIR)/rcc_bank_pipeline_wide.m: model/rcc_bank_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  MESSAGES_SECOND : 0;/  MESSAGES_SECOND : 1;/' -e 's/^  DROPS : 1;/  DROPS : 0;/' \
	  -e 's/^  -- wide: cover /  cover /' -e '/^liveness /,$$d' $< > $@
	grep -q '^  MESSAGES_SECOND : 1;' $@
	grep -q '^  DROPS : 0;' $@
	grep -q '^  cover "update waits for a skid credit"' $@
	! grep -q '^liveness ' $@

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and the status line is checked as well.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	$(abspath $<) > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	grep -A 2 "State Space Explored" $@.tmp
	mv $@.tmp $@

model-mutants: $(foreach m,$(MODEL_MUTANTS),$(MODEL_DIR)/mutant/$(m).log)

mutant_fields = $(subst ., ,$*)
mutant_model = $(word 1,$(mutant_fields))
mutant_switch = $(word 2,$(mutant_fields))
mutant_value = $(word 3,$(mutant_fields))
mutant_edit = $(if $(mutant_value),s/^  $(mutant_switch) : [0-9]*;/  $(mutant_switch) : $(mutant_value);/,s/^  $(mutant_switch) : true;/  $(mutant_switch) : false;/)

$(MODEL_DIR)/mutant/%.log: $(MODEL_SOURCES)
	mkdir -p $(MODEL_DIR)/mutant
	sed -e '$(mutant_edit)' model/$(mutant_model).m > $(MODEL_DIR)/mutant/$*.m
	! cmp -s model/$(mutant_model).m $(MODEL_DIR)/mutant/$*.m
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/mutant/$*.c $(MODEL_DIR)/mutant/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/mutant/$*.verifier $(MODEL_DIR)/mutant/$*.c -lpthread
	if $(abspath $(MODEL_DIR)/mutant/$*.verifier) > $@.tmp 2>&1; then echo "$* passed but must fail"; exit 1; fi
	grep -q "error(s) found" $@.tmp
	grep -m 1 -A 2 -E "error trace for|liveness property .* violated" $@.tmp
	mv $@.tmp $@
