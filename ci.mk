# LANDING CHECKS
# The bench, its mutants, coverage and the design checks at both levels, then the partition through
# global placement with its equivalence proof, the early sign-off of both levels and the
# floorplan-target check. The top is placed on the routed partition's views, so the partition
# is routed on the way. Each sign-off run gets its own folder, since a run empties it.
SIGNOFF      := signoff
SIGNOFF_JOBS := 12
# Coverage joined at RTL freeze.
CI_CHECKS    := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout

ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/rcc_plane.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_rcc_plane
	$(SIGNOFF) run signoff/rcc_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_rcc_top

ci-layout: plane-gpl plane-equivalence plane-early top-early floorplan-check sram-views sram-views-bad axi-start
