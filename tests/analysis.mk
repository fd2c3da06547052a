# CHIP INTEGRATION ANALYSES
# Neither is part of the sign-off. Their figures go to the integration notes.
ANALYSIS_OUT ?= $(BUILD)/analysis

.PHONY: ir-bumps bump-feeds

# IR DROP FROM BUMPS
# The top's drop with the grid fed from the plan's 50 um bump grid, each bump a 25 um pad on the M9 straps
# under it. Fed as one point on one strap, the same bumps read 2.3% (release 2.0 records), which no pad
# of that size gives. The sign-off's configuration names build/ itself, so the run refuses another build
# folder.
BUMP_RUNS := ir_top_pads:rcc_top_bump_pads

ir-bumps:
	@test "$$(realpath $(BUILD))" = "$$(realpath build)" || { echo "ir-bumps reads build/, and BUILD is $(BUILD)"; exit 1; }
	@mkdir -p $(ANALYSIS_OUT)
	@failed=""; \
	for run in $(BUMP_RUNS); do \
	  folder=$${run%%:*}; variant=$${run#*:}; \
	  $(SIGNOFF) run tests/analysis/$$variant.toml --only ir -j 4 --out $(ANALYSIS_OUT)/$$folder \
	    > $(ANALYSIS_OUT)/$$folder.log 2>&1 || failed="$$failed $$folder"; \
	  python3 tests/analysis/drop_items.py $(ANALYSIS_OUT)/$$folder/report.json $$folder \
	    || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "over the limit or not run:$$failed"; exit 1; fi

# The feed points follow the routed M9 straps, so they are written again when the grid moves.
bump-feeds: $(rcc_top_DEF) tests/analysis/bump_feed.py
	python3 tests/analysis/bump_feed.py $(rcc_top_DEF) tests/analysis/rcc_top_bump_pads.toml --pad 25
