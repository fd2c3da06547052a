# NETLIST CHECKS
# Scan shift and four-state reset of the netlists of both levels. The top runs with the partition
# netlist inside it.
PLANE_NETLIST     ?= $(BUILD)/rcc_plane/route/rcc_plane.v
TOP_NETLIST       ?= $(BUILD)/rcc_top/route/rcc_top.v
PLANE_SCAN_REPORT ?= $(BUILD)/rcc_plane/reports/scan_chains.txt
TOP_SCAN_REPORT   ?= $(BUILD)/rcc_top/reports/scan_chains.txt
NETLIST_WORK       = $(BUILD)/netlist_checks
NETLIST_WALL_S    := 600

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so their models are the RVT ones under the other names.
KIT_MODELS      = $(PLATFORM)/verilog/stdcell
KIT_RVT_MODELS  = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v
NETLIST_CELLS   = $(KIT_RVT_MODELS) $(NETLIST_WORK)/cells/models_L.v $(NETLIST_WORK)/cells/models_SL.v
NETLIST_SRAMS   = $(wildcard model/sram/*.sv)

$(NETLIST_WORK)/cells/models_%.v: $(KIT_RVT_MODELS)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

plane_netlists = $(PLANE_NETLIST)
top_netlists   = $(TOP_NETLIST) $(PLANE_NETLIST)
plane_reports  = rcc_plane=$(PLANE_SCAN_REPORT)
top_reports    = rcc_top=$(TOP_SCAN_REPORT) rcc_plane=$(PLANE_SCAN_REPORT)

# $(1) bench files, $(2) bench, $(3) netlists, $(4) plusargs
netlist_sim = timeout $(NETLIST_WALL_S) $(SIM_RUN) $(NETLIST_SIM_OPTIONS) $(1) $(3) $(NETLIST_SRAMS) $(NETLIST_CELLS) --top $(2) $(4)

# $(1) level, $(2) netlists, $(3) reports, $(4) folder, $(5) further options
scan_trace = python3 -B tests/scan/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) $(addprefix --report ,$(3)) \
  --table $(4)/chains.hex --listing $(4)/chains.txt $(5)

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# SCAN SHIFT
# Each chain is traced in the netlist and held to the stitch report, then a pattern is shifted
# through all chains at once and must leave each one after exactly its traced length.
SCAN_BENCH = tests/scan/rcc_scan_flush.sv

# The configuration clock's gate starts cfg_clk, as the stitch takes it.
top_scan_options = --root-gate u_cfg_clock.u_gate.u_icg

# $(1) level, $(2) short name
define scan_shift
	@mkdir -p $(NETLIST_WORK)/scan/$(1)
	$(call scan_trace,$(1),$($(2)_netlists),$($(2)_reports),$(NETLIST_WORK)/scan/$(1),$($(2)_scan_options)) | tee $(NETLIST_WORK)/scan/$(1)/trace.log
	$(call netlist_sim,$(SCAN_BENCH) tests/scan/$(1)_scan_tb.sv,$(1)_scan_tb,$($(2)_netlists),+chains=$(NETLIST_WORK)/scan/$(1)/chains.hex) \
	  > $(NETLIST_WORK)/scan/$(1)/flush.log 2>&1 || { tail -30 $(NETLIST_WORK)/scan/$(1)/flush.log; exit 1; }
	grep '^PASS scan flush' $(NETLIST_WORK)/scan/$(1)/flush.log
endef

# The stitch reports are written with the netlists, and the trace fails if one is missing.
scan-shift: $(PLANE_NETLIST) $(TOP_NETLIST) $(NETLIST_CELLS)
	$(call scan_shift,rcc_plane,plane)
	$(call scan_shift,rcc_top,top)

# FOUR-STATE RESET
# From an unknown start, both resets are held for their minimum length with every input defined.
# Control outputs must be 0 or 1 from the stated cycle after the release, and must hold the
# values that the interface gives during a reset.
RESET_BENCH = tests/reset/rcc_known_watch.sv

# $(1) level, $(2) short name
define reset_x
	@mkdir -p $(NETLIST_WORK)/reset
	$(call netlist_sim,$(RESET_BENCH) tests/reset/$(1)_reset_tb.sv,$(1)_reset_tb,$($(2)_netlists)) > $(NETLIST_WORK)/reset/$(1).log 2>&1 \
	  || { grep -m 20 -E 'ERROR|FATAL' $(NETLIST_WORK)/reset/$(1).log; tail -5 $(NETLIST_WORK)/reset/$(1).log; exit 1; }
	grep -E '^(PASS|KNOWN)' $(NETLIST_WORK)/reset/$(1).log
endef

reset-x: $(PLANE_NETLIST) $(TOP_NETLIST) $(NETLIST_CELLS)
	$(call reset_x,rcc_plane,plane)
	$(call reset_x,rcc_top,top)

# CHECKS ON BROKEN NETLISTS
# Each target passes only when every check fails on the fault made for it, with its own message.
# The faults are written by tests/cases/netlist_faults.py into copies under the work folder.
FAULTS = python3 -B tests/cases/netlist_faults.py

# $(1) log, $(2) message the run must print, $(3) command that must fail
expect_failure = if $(3) > $(1) 2>&1; then echo "FAIL: passed on a broken input: $(1)"; exit 1; fi; \
  grep -q -e '$(2)' $(1) || { echo "FAIL: $(1) does not show '$(2)'"; tail -5 $(1); exit 1; }; \
  echo "failed as expected: $$(grep -m 1 -e '$(2)' $(1))"

SCAN_BAD = $(NETLIST_WORK)/scan_bad

scan-shift-bad: $(PLANE_NETLIST) $(NETLIST_CELLS)
	@rm -rf $(SCAN_BAD)
	@mkdir -p $(SCAN_BAD)/good $(SCAN_BAD)/report $(SCAN_BAD)/limit
	$(call scan_trace,rcc_plane,$(PLANE_NETLIST),$(plane_reports),$(SCAN_BAD)/good) > $(SCAN_BAD)/good/trace.log
	$(FAULTS) move-si --top rcc_plane --netlist $(PLANE_NETLIST) --out $(SCAN_BAD)/move_si.v
	$(FAULTS) clock --top rcc_plane --netlist $(PLANE_NETLIST) --out $(SCAN_BAD)/clock.v
	$(FAULTS) first-stage --top rcc_plane --netlist $(PLANE_NETLIST) --out $(SCAN_BAD)/first_stage.v
	awk '$$1 == 3 { $$3 = $$3 + 1 } { print }' $(PLANE_SCAN_REPORT) > $(SCAN_BAD)/report/scan_chains.txt
	@$(call expect_failure,$(SCAN_BAD)/move_si.log,feeds several scan elements,\
	  $(call scan_trace,rcc_plane,$(SCAN_BAD)/move_si.v,$(plane_reports),$(SCAN_BAD)))
	@$(call expect_failure,$(SCAN_BAD)/flush.log,^ERROR.*FAIL scan flush,\
	  $(call netlist_sim,$(SCAN_BENCH) tests/scan/rcc_plane_scan_tb.sv,rcc_plane_scan_tb,$(SCAN_BAD)/move_si.v,+chains=$(SCAN_BAD)/good/chains.hex))
	@$(call expect_failure,$(SCAN_BAD)/clock.log,mixes clock roots,\
	  $(call scan_trace,rcc_plane,$(SCAN_BAD)/clock.v,$(plane_reports),$(SCAN_BAD)))
	@$(call expect_failure,$(SCAN_BAD)/first_stage.log,ends on synchronizer first stage,\
	  $(call scan_trace,rcc_plane,$(SCAN_BAD)/first_stage.v,$(plane_reports),$(SCAN_BAD)))
	@$(call expect_failure,$(SCAN_BAD)/report.log,rcc_plane chain 3: traced,\
	  $(call scan_trace,rcc_plane,$(PLANE_NETLIST),rcc_plane=$(SCAN_BAD)/report/scan_chains.txt,$(SCAN_BAD)/report))
	@$(call expect_failure,$(SCAN_BAD)/limit.log,over the limit of 400,\
	  $(call scan_trace,rcc_plane,$(PLANE_NETLIST),$(plane_reports),$(SCAN_BAD)/limit,--limit 400))

RESET_BAD = $(NETLIST_WORK)/reset_bad

reset-x-bad: $(PLANE_NETLIST) $(TOP_NETLIST) $(NETLIST_CELLS)
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)
	$(FAULTS) cut-reset --top rcc_plane --netlist $(PLANE_NETLIST) --output stat_link_up --out $(RESET_BAD)/rcc_plane.v
	$(FAULTS) cut-reset --top rcc_top --netlist $(TOP_NETLIST) --netlist $(PLANE_NETLIST) --output cpl_valid --out $(RESET_BAD)/rcc_top.v
	@$(call expect_failure,$(RESET_BAD)/rcc_plane.log,stat_link_up is x,\
	  $(call netlist_sim,$(RESET_BENCH) tests/reset/rcc_plane_reset_tb.sv,rcc_plane_reset_tb,$(RESET_BAD)/rcc_plane.v))
	@$(call expect_failure,$(RESET_BAD)/rcc_top.log,cpl_valid is x,\
	  $(call netlist_sim,$(RESET_BENCH) tests/reset/rcc_top_reset_tb.sv,rcc_top_reset_tb,$(RESET_BAD)/rcc_top.v $(PLANE_NETLIST)))
