# MUTANT PROOFS
# A survivor of the sign-off mutant check that no port can show is proved equal to the RTL
# after reset, and a visible mutation of the same kind must be found different. The survivor was
# the reset of an arbiter entry's clock gate; since 3b6d61a the entries have no reset, so the first
# patch no longer applies and the target runs at 4073c4d.
MUTANT_WORK := $(BUILD)/mutants

.PHONY: mutant-proofs mutant-four-state

mutant-proofs:
	tests/mutants/prove_post_arbiter.sh tests/cases/post_arbiter_gate_reset.patch equivalent \
	  $(MUTANT_WORK)/post_arbiter_gate_reset 'g_bank?1?.g_entry?1?.stored_q' 'g_bank?1?.g_entry?1?.u_gate.u_icg.enable_latched'
	tests/mutants/prove_post_arbiter.sh tests/cases/post_arbiter_out_gate_reset.patch different \
	  $(MUTANT_WORK)/post_arbiter_out_gate_reset out_data_q u_out_gate.u_icg.enable_latched

# FOUR-STATE PARTITION BENCH
# The read pointer clear of the plane FIFO is seen only from an unknown power-up state, which
# two-state runs lack. The partition bench runs in the simulator on the RTL, where every run
# must pass, and on a copy with the mutated clear, where every run must fail.
PLANE_X_RUNS  := stream,1 window,2 reset,3 window,4
PLANE_X_PATCH := tests/cases/plane_fifo_read_clear.patch

mutant-four-state:
	@rm -rf $(MUTANT_WORK)/four_state
	@mkdir -p $(MUTANT_WORK)/four_state/mutated
	cp -r rtl $(MUTANT_WORK)/four_state/mutated/
	patch -s -p1 -d $(MUTANT_WORK)/four_state/mutated < $(PLANE_X_PATCH)
	python3 -c 'import json; print("\n".join(json.load(open("designs/rcc_plane.json"))["files"]))' > $(MUTANT_WORK)/four_state/rtl.f
	{ cat $(MUTANT_WORK)/four_state/rtl.f; printf '%s\n' tests/plane/rcc_plane_tb.sv $(SIM_CELLS); } > $(MUTANT_WORK)/four_state/golden.f
	{ sed 's#^#$(MUTANT_WORK)/four_state/mutated/#' $(MUTANT_WORK)/four_state/rtl.f; printf '%s\n' tests/plane/rcc_plane_tb.sv $(SIM_CELLS); } \
	  > $(MUTANT_WORK)/four_state/mutated.f
	@for run in $(PLANE_X_RUNS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  $(SIM_RUN) -f $(MUTANT_WORK)/four_state/golden.f --top rcc_plane_tb --seed 1 +test=$$test +seed=$$seed \
	    > $(MUTANT_WORK)/four_state/golden_$$test$$seed.log 2>&1 \
	    || { tail -5 $(MUTANT_WORK)/four_state/golden_$$test$$seed.log; echo "FOUR-STATE FAIL: $$test seed $$seed fails on the RTL"; exit 1; }; \
	  grep -q '^BENCH PASS' $(MUTANT_WORK)/four_state/golden_$$test$$seed.log \
	    || { echo "FOUR-STATE FAIL: $$test seed $$seed gave no BENCH PASS on the RTL"; exit 1; }; \
	  if $(SIM_RUN) -f $(MUTANT_WORK)/four_state/mutated.f --top rcc_plane_tb --seed 1 +test=$$test +seed=$$seed \
	       > $(MUTANT_WORK)/four_state/mutated_$$test$$seed.log 2>&1 \
	     || ! grep -q '^BENCH FAIL' $(MUTANT_WORK)/four_state/mutated_$$test$$seed.log; then \
	    echo "FOUR-STATE FAIL: $$test seed $$seed passes on the mutated read clear"; exit 1; \
	  fi; \
	  echo "$$test seed $$seed: passes on the RTL and fails on the mutated read clear ($$(grep -m1 '^BENCH FAIL' $(MUTANT_WORK)/four_state/mutated_$$test$$seed.log))"; \
	done
	@echo "FOUR-STATE PASS"
