# HAND-OFF PACKAGE
# The package is collected from one whole sign-off run and builds nothing itself, so that a stale
# view fails here instead of being rebuilt after the sign-off. The routed skew schedule has a name of
# its own, because SKEW_SCHEDULE is the planned schedule that the target check reads.
RUN_NAME      ?=
HANDOFF_SKEW_SCHEDULE ?= $(wildcard doc/skew_schedule*.tsv)
HANDOFF_DIR   := $(BUILD)/handoff
ACCEPT_DIR    := $(BUILD)/accept
ACCEPT_BAD_DIR := $(BUILD)/accept_bad
ACCEPT_THREADS := 4
ACCEPT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: handoff accept accept-bad

handoff:
	@test -n "$(RUN_NAME)" || { echo "handoff: give the run's name, RUN_NAME=..."; exit 1; }
	$(ACCEPT_PYTHON) handoff/package.py --build $(BUILD) --out $(HANDOFF_DIR) --run $(RUN_NAME) \
	  --skew-schedule $(HANDOFF_SKEW_SCHEDULE)

# ACCEPTANCE
# Runs on a copy of the package alone, with the kit's libraries from the platform.
accept:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "accept: no package in $(HANDOFF_DIR)"; exit 1; }
	$(ACCEPT_PYTHON) tests/accept/accept.py --package $(HANDOFF_DIR) --work $(ACCEPT_DIR) --platform $(PLATFORM) \
	  --threads $(ACCEPT_THREADS) 2>&1 | tee $(BUILD)/accept.log

# Broken copies of the package, each of which acceptance must fail.
accept-bad:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "accept-bad: no package in $(HANDOFF_DIR)"; exit 1; }
	$(ACCEPT_PYTHON) tests/accept/accept_bad.py --package $(HANDOFF_DIR) --work $(ACCEPT_BAD_DIR) --platform $(PLATFORM) \
	  --threads $(ACCEPT_THREADS) 2>&1 | tee $(BUILD)/accept_bad.log
