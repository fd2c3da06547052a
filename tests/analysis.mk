# CHIP INTEGRATION ANALYSES
# Neither is part of the sign-off. Their figures go to the integration notes.
ANALYSIS_OUT ?= $(BUILD)/analysis

.PHONY: ir-bumps bump-feeds

# IR DROP FROM BUMPS
# The top's drop with the grid fed from a 50 um bump grid, once with each bump as a point on one M9 strap
# and once as a 25 um pad on the straps under it. The sign-off's configuration names build/ itself, so
# the runs refuse another build folder.
BUMP_RUNS := ir_top:rcc_top_bumps ir_top_pads:rcc_top_bump_pads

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
	python3 tests/analysis/bump_feed.py $(rcc_top_DEF) tests/analysis/rcc_top_bumps.toml
	python3 tests/analysis/bump_feed.py $(rcc_top_DEF) tests/analysis/rcc_top_bump_pads.toml --pad 25

# SRAM CORNER VIEWS
# The typical session finds the arcs of the SRAM paths, and the slow and fast sessions take their ratio
# from them before timing the SRAM classes.
SRAM_CORNERS_DIR = $(ANALYSIS_OUT)/sram
sram_session = $(call target_step,$(SRAM_CORNERS_DIR),$(1),$(call timer_inputs,rcc_top,$(1),$(2),func,$(rcc_top_SPEF)) \
  TARGETS_PLANE_SPEF=$(rcc_plane_SPEF) ANALYSIS_DIR=$(SRAM_CORNERS_DIR) ANALYSIS_ARCS=$(SRAM_CORNERS_DIR)/arcs_TT.tsv \
  $(TARGETS_STA) tests/analysis/sram_corners.tcl)

.PHONY: sram-corners
sram-corners:
	@rm -rf $(SRAM_CORNERS_DIR) && mkdir -p $(SRAM_CORNERS_DIR)
	@echo "SRAM corner views of rcc_top in $(SRAM_CORNERS_DIR)"
	@$(call sram_session,TT,$(TYPICAL_LIBS))
	@$(call sram_session,SS,$(SLOW_LIBS)) & $(call sram_session,FF,$(FAST_LIBS)) & wait
	@python3 tests/targets/verdict.py --folder $(SRAM_CORNERS_DIR) --steps TT SS FF --items parasitics arcs ratio \
	  --title "SRAM corner views of rcc_top from $(rcc_top_NETLISTS), $(rcc_top_SPEF) and $(rcc_plane_SPEF)" \
	  --tables $(SRAM_CORNERS_DIR)/classes_SS.txt $(SRAM_CORNERS_DIR)/classes_FF.txt

# BAD INPUT
# The slow session must stop on a damaged arc table, before it loads the design.
.PHONY: sram-corners-bad
sram-corners-bad:
	@rm -rf $(ANALYSIS_OUT)/sram_bad && mkdir -p $(ANALYSIS_OUT)/sram_bad
	@$(call target_step,$(ANALYSIS_OUT)/sram_bad,SS,$(call timer_inputs,rcc_top,SS,$(SLOW_LIBS),func,$(rcc_top_SPEF)) \
	  TARGETS_PLANE_SPEF=$(rcc_plane_SPEF) ANALYSIS_DIR=$(ANALYSIS_OUT)/sram_bad ANALYSIS_ARCS=tests/cases/sram_arcs_bad.tsv \
	  $(TARGETS_STA) tests/analysis/sram_corners.tcl)
	@python3 tests/targets/verdict.py --folder $(ANALYSIS_OUT)/sram_bad --title "SRAM corner views on a damaged arc table" \
	  --steps SS --items inputs --expect inputs
