# BANK UPDATE PIPELINE MUTANTS
# Each patch breaks one rule of the bank's four-stage update pipeline. The update bench runs in
# the simulator on the RTL, where every run must pass, and on a patched copy of the RTL, where at
# least one run must fail or hang. A patch that no longer applies, or a copy on which a bench
# does not start, fails the target. For the
# mutants in UPDATE_LOCKED, which the top-level bench is known to catch, its runs follow those of
# the update bench, so that they decide only when every update run passes.
UPDATE_WORK    := $(BUILD)/mutants/update
UPDATE_RUNS    := distance,3 distance,5 rooms,7 rooms,12 stall,1
UPDATE_LOCKED_RUNS := basic,2 window,3
UPDATE_LOCKED  := update_bypass_distance3_removed update_bypass_priority_swapped update_prior_write_from_data \
                  update_issue_compare_stage update_read_register_skipped
UPDATE_PATCHES := update_bypass_distance3_removed update_bypass_priority_swapped update_prior_write_from_data \
                  update_issue_compare_stage update_job_room_read_stage update_event_room_read_stage \
                  walker_stall_one_cycle update_read_register_skipped
UPDATE_TIMEOUT := 600

.PHONY: mutant-update

mutant-update:
	@rm -rf $(UPDATE_WORK)
	@mkdir -p $(UPDATE_WORK)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(UPDATE_WORK)/rtl.f
	@ls model/sram/*.sv >> $(UPDATE_WORK)/rtl.f
	@printf '%s\n' $(SIM_CELLS) > $(UPDATE_WORK)/cells.f
	@cat $(UPDATE_WORK)/rtl.f $(UPDATE_WORK)/cells.f > $(UPDATE_WORK)/golden.f
	@for run in $(patsubst %,update:%,$(UPDATE_RUNS)) $(if $(UPDATE_LOCKED),$(patsubst %,locked:%,$(UPDATE_LOCKED_RUNS))); do \
	  bench=$${run%%:*}; run=$${run#*:}; test=$${run%,*}; seed=$${run#*,}; log=$(UPDATE_WORK)/golden_$$bench-$$test$$seed.log; \
	  if [ $$bench = update ]; then files="tests/update/rcc_update_tb.sv"; top=rcc_update_tb; \
	  else files="tb/rcc_tb.sv"; top=rcc_tb; fi; \
	  timeout $(UPDATE_TIMEOUT) $(SIM_RUN) -f $(UPDATE_WORK)/golden.f model/rcc_ref_model.sv $$files --top $$top --seed 1 \
	    +test=$$test +seed=$$seed > $$log 2>&1; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    tail -5 $$log; echo "MUTANT-UPDATE FAIL: $$bench $$test seed $$seed fails on the RTL"; exit 1; \
	  fi; \
	  echo "RTL: $$bench $$test seed $$seed passes"; \
	done
	@failed=0; \
	for name in $(UPDATE_PATCHES); do \
	  work=$(UPDATE_WORK)/$$name; mkdir -p $$work; cp -r rtl $$work/; \
	  if ! patch -s -p1 -d $$work < tests/cases/$$name.patch > $$work/patch.log 2>&1; then \
	    echo "$$name: the patch no longer applies"; failed=1; continue; \
	  fi; \
	  { sed "s#^#$$work/#" $(UPDATE_WORK)/rtl.f | sed "s#^$$work/model/#model/#"; cat $(UPDATE_WORK)/cells.f; } > $$work/files.f; \
	  caught=""; \
	  runs="$(patsubst %,update:%,$(UPDATE_RUNS))"; \
	  case " $(UPDATE_LOCKED) " in *" $$name "*) runs="$$runs $(patsubst %,locked:%,$(UPDATE_LOCKED_RUNS))";; esac; \
	  for run in $$runs; do \
	    bench=$${run%%:*}; run=$${run#*:}; test=$${run%,*}; seed=$${run#*,}; log=$$work/$$bench-$$test$$seed.log; \
	    if [ $$bench = update ]; then files="tests/update/rcc_update_tb.sv"; top=rcc_update_tb; \
	    else files="tb/rcc_tb.sv"; top=rcc_tb; fi; \
	    timeout $(UPDATE_TIMEOUT) $(SIM_RUN) -f $$work/files.f model/rcc_ref_model.sv $$files --top $$top --seed 1 \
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
	if [ $$failed = 0 ]; then echo "MUTANT-UPDATE PASS"; else echo "MUTANT-UPDATE FAIL"; exit 1; fi
