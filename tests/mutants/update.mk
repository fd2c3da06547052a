# BANK UPDATE PIPELINE MUTANTS
# Each patch breaks one rule of the bank's four-stage update pipeline, or of the skid credits that feed it
# from the crossbar. The update bench runs in
# the simulator on the RTL, where every run must pass, and on a patched copy of the RTL, where at
# least one run must fail or hang. A patch that no longer applies, or a copy on which a bench
# does not start, fails the target. For the
# mutants in UPDATE_LOCKED, which the top-level bench is known to catch, its runs follow those of
# the update bench, so that they decide only when every update run passes.
UPDATE_WORK    := $(BUILD)/mutants/update
UPDATE_RUNS    := distance,3 distance,5 rooms,7 rooms,12 stall,1 stale,1
UPDATE_LOCKED_RUNS := basic,2 window,3
UPDATE_LOCKED  := update_bypass_distance3_removed update_bypass_priority_swapped update_prior_write_from_data \
                  update_issue_compare_stage update_read_register_skipped
UPDATE_PATCHES := update_bypass_distance3_removed update_bypass_priority_swapped update_prior_write_from_data \
                  update_issue_compare_stage update_job_room_read_stage update_event_room_read_stage \
                  walker_stall_one_cycle update_read_register_skipped xbar_update_flag_lost_bank3 \
                  update_base_high_inc_dropped
UPDATE_TIMEOUT := 600

# The recipe is shared with the other mutant targets, which set the same six variables under
# their own prefix and call it with that prefix.
define mutant_runs
	@rm -rf $($(1)_WORK)
	@mkdir -p $($(1)_WORK)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $($(1)_WORK)/rtl.f
	@ls model/sram/*.sv >> $($(1)_WORK)/rtl.f
	@printf '%s\n' $(SIM_CELLS) > $($(1)_WORK)/cells.f
	@cat $($(1)_WORK)/rtl.f $($(1)_WORK)/cells.f > $($(1)_WORK)/golden.f
	@for run in $(patsubst %,update:%,$($(1)_RUNS)) $(if $($(1)_LOCKED),$(patsubst %,locked:%,$($(1)_LOCKED_RUNS))); do \
	  bench=$${run%%:*}; run=$${run#*:}; test=$${run%,*}; seed=$${run#*,}; log=$($(1)_WORK)/golden_$$bench-$$test$$seed.log; \
	  if [ $$bench = update ]; then files="tests/update/rcc_update_tb.sv"; top=rcc_update_tb; \
	  else files="tb/rcc_tb.sv"; top=rcc_tb; fi; \
	  timeout $($(1)_TIMEOUT) $(SIM_RUN) -f $($(1)_WORK)/golden.f model/rcc_ref_model.sv $$files --top $$top --seed 1 \
	    +test=$$test +seed=$$seed > $$log 2>&1; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    tail -5 $$log; echo "MUTANT-$(1) FAIL: $$bench $$test seed $$seed fails on the RTL"; exit 1; \
	  fi; \
	  echo "RTL: $$bench $$test seed $$seed passes"; \
	done
	@failed=0; \
	for name in $($(1)_PATCHES); do \
	  work=$($(1)_WORK)/$$name; mkdir -p $$work; cp -r rtl $$work/; \
	  if ! patch -s -p1 -d $$work < tests/cases/$$name.patch > $$work/patch.log 2>&1; then \
	    echo "$$name: the patch no longer applies"; failed=1; continue; \
	  fi; \
	  { sed "s#^#$$work/#" $($(1)_WORK)/rtl.f | sed "s#^$$work/model/#model/#"; cat $($(1)_WORK)/cells.f; } > $$work/files.f; \
	  caught=""; \
	  runs="$(patsubst %,update:%,$($(1)_RUNS))"; \
	  case " $($(1)_LOCKED) " in *" $$name "*) runs="$$runs $(patsubst %,locked:%,$($(1)_LOCKED_RUNS))";; esac; \
	  for run in $$runs; do \
	    bench=$${run%%:*}; run=$${run#*:}; test=$${run%,*}; seed=$${run#*,}; log=$$work/$$bench-$$test$$seed.log; \
	    if [ $$bench = update ]; then files="tests/update/rcc_update_tb.sv"; top=rcc_update_tb; \
	    else files="tb/rcc_tb.sv"; top=rcc_tb; fi; \
	    timeout $($(1)_TIMEOUT) $(SIM_RUN) -f $$work/files.f model/rcc_ref_model.sv $$files --top $$top --seed 1 \
	      +test=$$test +seed=$$seed > $$log 2>&1; status=$$?; \
	    if [ $$status = 124 ]; then caught="$$bench $$test seed $$seed hangs"; break; fi; \
	    if ! grep -q '^test ' $$log; then caught="-"; echo "$$name: $$bench $$test seed $$seed does not start"; failed=1; break; fi; \
	    if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	      caught="$$bench $$test seed $$seed: $$(grep -m1 -o 'BENCH FAIL.*' $$log || tail -1 $$log)"; break; \
	    fi; \
	  done; \
	  if [ -z "$$caught" ]; then echo "$$name: SURVIVES every run"; failed=1; \
	  elif [ "$$caught" != "-" ]; then echo "$$name: caught by $$caught"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "MUTANT-$(1) PASS"; else echo "MUTANT-$(1) FAIL"; exit 1; fi
endef

.PHONY: mutant-update

mutant-update:
	$(call mutant_runs,UPDATE)
