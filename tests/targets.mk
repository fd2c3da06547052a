# OWN TARGETS
# The clock tree, hold-buffer, SLVT and utilization targets of each routed level, and flat timing across the
# hierarchy. Each timer session reads one corner, because the fast Liberty lacks some arcs of the slow one.
TARGETS_STA      := sta -no_init -no_splash -threads 1 -exit
TARGETS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
SKEW_SCHEDULE    ?= flow/rcc_top/skew_schedule.tsv
TARGETS_OUT      ?= $(BUILD)
TARGETS_SDC_DIR  ?= constraints

rcc_plane_DEF      ?= $(BUILD)/rcc_plane/route/rcc_plane.def
rcc_plane_NETLIST  ?= $(BUILD)/rcc_plane/route/rcc_plane.v
rcc_plane_SPEF     ?= $(BUILD)/rcc_plane/route/rcc_plane.spef
rcc_plane_LOGS     ?= $(BUILD)/rcc_plane/logs/*.log
rcc_top_DEF        ?= $(BUILD)/rcc_top/route/rcc_top.def
rcc_top_NETLIST    ?= $(BUILD)/rcc_top/route/rcc_top.v
rcc_top_SPEF       ?= $(BUILD)/rcc_top/route/rcc_top.spef
rcc_top_LOGS       ?= $(BUILD)/rcc_top/logs/*.log
rcc_plane_SIGNOFF_SPEF ?= $(BUILD)/signoff/rcc_plane/parasitics/%.spef
rcc_top_SIGNOFF_SPEF   ?= $(BUILD)/signoff/rcc_top/parasitics/%.spef

rcc_plane_NETLISTS  = $(rcc_plane_NETLIST)
rcc_top_NETLISTS    = $(rcc_top_NETLIST) $(rcc_plane_NETLIST)
rcc_plane_LAYOUT_LEFS = $(CELL_LEFS)
rcc_top_LAYOUT_LEFS   = $(CELL_LEFS) $(SRAM_LEFS) $(PLANE_LEF)

.PHONY: targets-rcc_plane targets-rcc_top flat-timing targets-bad targets-bad-rcc_plane targets-bad-rcc_top \
  targets-bad-ports

# $(1) folder, $(2) step, $(3) command; each step leaves its log, and its status and seconds in steps.txt
target_step = { start=$$(date +%s); $(3) > $(1)/$(2).log 2>&1; echo "$(2) $$? $$(( $$(date +%s) - start ))" >> $(1)/steps.txt; }

# $(1) level, $(2) corner, $(3) Liberty, $(4) mode, $(5) SPEF of the level (the partition's goes in TARGETS_PLANE_SPEF),
# $(6) folder of the constraints if not TARGETS_SDC_DIR
timer_inputs = TARGETS_LEVEL=$(1) TARGETS_CORNER=$(2) TARGETS_LIBS="$(3) $(SRAM_LIBS)" TARGETS_NETLISTS="$($(1)_NETLISTS)" \
  TARGETS_SPEF=$(5) TARGETS_SDC=$(or $(6),$(TARGETS_SDC_DIR))/$(1).$(4).sdc

# CLOCK SLEW
# Every pin of each clock network at every corner and mode, against the clock-path limit of the mode's constraints.
# The sessions run one mode at a time, three corners side by side.
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_MODES   := func shift
corner_libraries = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# $(1) level, $(2) folder, $(3) SPEF, $(4) folder of the constraints
define clock_slew_steps
	@$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(call target_step,$(2),slews_$(corner)_$(mode), \
	  $(call timer_inputs,$(1),$(corner),$(call corner_libraries,$(corner)),$(mode),$(3),$(4)) TARGETS_PLANE_SPEF=$(rcc_plane_SPEF) \
	  TARGETS_MODE=$(mode) TARGETS_OUT=$(2)/slews_$(corner)_$(mode).tsv $(TARGETS_STA) tests/targets/clock_slew.tcl) & ) wait;)
	@$(call target_step,$(2),clock_slew,python3 tests/targets/clock_slew.py --level $(1) \
	  $(foreach mode,$(CLOCK_SLEW_MODES),--sdc $(mode) $(or $(4),$(TARGETS_SDC_DIR))/$(1).$(mode).sdc) \
	  $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),--slews $(corner) $(mode) $(2)/slews_$(corner)_$(mode).tsv)) \
	  --table $(2)/clock_slew.tsv --over $(2)/clock_slew_over.tsv)
endef

# LEVEL TARGETS
# $(1) level, $(2) folder, $(3) DEF, $(4) SPEF, $(5) flow logs, $(6) skew schedule (top only), $(7) expected failures,
# $(8) folder of the constraints for the clock slew if not TARGETS_SDC_DIR, or none to leave that check out
define level_targets
	@rm -rf $(2) && mkdir -p $(2)
	@echo "$(1) targets in $(2)"
	@$(call target_step,$(2),arrivals_SS,$(call timer_inputs,$(1),SS,$(SLOW_LIBS),func,$(4)) \
	  TARGETS_PLANE_SPEF=$(rcc_plane_SPEF) TARGETS_OUT=$(2)/arrivals_SS.tsv $(TARGETS_STA) tests/targets/clock_arrivals.tcl) & \
	 $(call target_step,$(2),arrivals_FF,$(call timer_inputs,$(1),FF,$(FAST_LIBS),func,$(4)) \
	  TARGETS_PLANE_SPEF=$(rcc_plane_SPEF) TARGETS_OUT=$(2)/arrivals_FF.tsv $(TARGETS_STA) tests/targets/clock_arrivals.tcl) & \
	 $(call target_step,$(2),cells,TARGETS_LEVEL=$(1) TARGETS_DEF=$(3) TARGETS_LEFS="$($(1)_LAYOUT_LEFS)" \
	  TARGETS_LOGS="$(5)" $(TARGETS_OPENROAD) tests/targets/cell_shares.tcl) & \
	 wait
	$(if $(filter none,$(8)),,$(call clock_slew_steps,$(1),$(2),$(4),$(8)))
	@$(call target_step,$(2),clocks,python3 tests/targets/clock_targets.py --level $(1) \
	  --arrivals SS $(2)/arrivals_SS.tsv --arrivals FF $(2)/arrivals_FF.tsv \
	  $(if $(6),--schedule $(6) --table $(2)/skew_schedule.tsv --ports $(2)/sram_ports.tsv))
	@python3 tests/targets/verdict.py --folder $(2) --title "$(1) targets from $(3) and $(4)" \
	  --steps arrivals_SS arrivals_FF clocks cells \
	  $(if $(filter none,$(8)),,$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),slews_$(corner)_$(mode))) clock_slew) \
	  --items inputs parasitics $(if $(6),sram_ports) sinks skew insertion $(if $(6),balance) offsets hold_buffers/naming \
	  hold_buffers/share slvt_share utilization $(if $(filter none,$(8)),,clock_slew) \
	  --tables $(if $(6),$(2)/skew_schedule.tsv $(2)/sram_ports.tsv) \
	  $(if $(filter none,$(8)),,$(2)/clock_slew.tsv $(2)/clock_slew_over.tsv) \
	  $(if $(7),--expect $(7))
endef

targets-rcc_plane:
	$(call level_targets,rcc_plane,$(TARGETS_OUT)/rcc_plane/targets,$(rcc_plane_DEF),$(rcc_plane_SPEF),$(rcc_plane_LOGS),,)

targets-rcc_top:
	$(call level_targets,rcc_top,$(TARGETS_OUT)/rcc_top/targets,$(rcc_top_DEF),$(rcc_top_SPEF),$(rcc_top_LOGS),$(SKEW_SCHEDULE),)

# FLAT TIMING
# $(1) level, $(2) folder, $(3) SPEF of the level, $(4) SPEF of the partition, $(5) expected failures,
# $(6) shift constraints in place of the level's own; a % in either SPEF stands for the scene's corner
define flat_timing
	@rm -rf $(2) && mkdir -p $(2)
	@echo "flat timing of $(1) in $(2)"
	@$(foreach scene,func_SS func_FF shift_SS shift_FF,$(call target_step,$(2),$(scene),$(call timer_inputs,$(1),$(word 2,$(subst _, ,$(scene))),$(if $(findstring SS,$(scene)),$(SLOW_LIBS),$(FAST_LIBS)),$(word 1,$(subst _, ,$(scene))),$(subst %,$(word 2,$(subst _, ,$(scene))),$(3))) \
	  $(if $(and $(6),$(findstring shift,$(scene))),TARGETS_SDC=$(6)) \
	  TARGETS_PLANE_SPEF=$(subst %,$(word 2,$(subst _, ,$(scene))),$(4)) TARGETS_MODE=$(word 1,$(subst _, ,$(scene))) TARGETS_TABLE=$(2)/$(scene)_clocks.txt \
	  TARGETS_HOPS=$(2)/$(scene)_hops.txt TARGETS_ENABLE=$(2)/$(scene)_enable.txt $(TARGETS_STA) tests/targets/flat_timing.tcl) & ) wait
	@python3 tests/targets/verdict.py --folder $(2) --title "flat timing of $(1) from $($(1)_NETLISTS), $(3)$(if $(filter rcc_top,$(1)), and $(4))$(if $(6), with $(6) in shift)" \
	  --steps func_SS func_FF shift_SS shift_FF --items parasitics constrained setup hold scan_en_flops scan_en_gates $(if $(filter rcc_top,$(1)),test_mode_cfg_gate) \
	  --tables $(foreach scene,func_SS func_FF shift_SS shift_FF,$(2)/$(scene)_clocks.txt) $(2)/shift_SS_enable.txt $(2)/shift_FF_enable.txt \
	  $(if $(5),--expect $(5))
endef

# Flat timing reads the sign-off's extraction of each level at each corner. The flow's own extraction gives the
# top's nets 8% more capacitance at about the same resistance, and read the worst setup path 23 ps later than the
# sign-off at SS. Before the sign-off has run these files are missing, so flat timing fails on its inputs.
# The core_clk port budgets count from the register nearest the mean clock arrival. Flat timing counts the
# partitions' registers into that mean, which the sign-off sees only as timing views, so on the core_clk ports
# it reads about 2.7 ps more setup slack and 0.9 ps less hold slack than the sign-off at FF.
flat-timing:
	$(call flat_timing,rcc_top,$(TARGETS_OUT)/flat,$(rcc_top_SIGNOFF_SPEF),$(rcc_plane_SIGNOFF_SPEF),)

# BAD INPUTS
# Each check is seen to fail on a damaged copy of the routed layout, or on a wrong schedule. A bad run passes only
# when every failure it expects is reported.
TARGETS_BAD := $(TARGETS_OUT)/targets_bad

$(TARGETS_BAD)/late_clock.spef: $(rcc_plane_SPEF) tests/cases/spef_edit.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/spef_edit.py $< $@ --scale core_clk 20 --scale 'u_rx.link_up_q$$_SDFF_PP0_/CLK' 40

# The configuration clock's root net made far slower, so that its sinks lag the core clock's.
$(TARGETS_BAD)/late_cfg.spef: $(rcc_top_SPEF) tests/cases/spef_edit.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/spef_edit.py $< $@ --scale 'u_cfg_clock.u_gate.u_icg/GCLK' 200

$(TARGETS_BAD)/open_nets.spef: $(rcc_plane_SPEF) tests/cases/spef_edit.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/spef_edit.py $< $@ --drop 50

$(TARGETS_BAD)/crowded.def $(TARGETS_BAD)/crowded.log &: $(rcc_plane_DEF) tests/cases/crowd_layout.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/crowd_layout.py $< $(TARGETS_BAD)/crowded.def --log $(TARGETS_BAD)/crowded.log --hold-buffers 1500 --slvt-every 3

# One clock leaf net of each level made 30 times heavier, which puts its registers' clock pins far over the
# clock-path slew limit at every corner.
$(TARGETS_BAD)/heavy_clock.spef: $(rcc_plane_SPEF) tests/cases/spef_edit.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/spef_edit.py $< $@ --scale 'u_window.g_entry[6].queue_q[4]$$_SDFF_PP0_/CLK' 30

$(TARGETS_BAD)/heavy_clock_top.spef: $(rcc_top_SPEF) tests/cases/spef_edit.py tests/targets.mk
	@mkdir -p $(@D)
	python3 tests/cases/spef_edit.py $< $@ --scale 'u_bank2.u_update.loop_arrivals_q[0]$$_SDFF_PP0_/CLK' 30

# Each level's constraints with a clock-path slew limit of 60 ps in place of their own, and with none.
SLEW_LIMIT_SDC := $(TARGETS_BAD)/sdc_slew_limit
NO_SLEW_LIMIT_SDC := $(TARGETS_BAD)/sdc_no_slew_limit
CLOCK_LIMIT_LINE := set_max_transition.*-clock_path

$(SLEW_LIMIT_SDC)/%.sdc: $(TARGETS_SDC_DIR)/%.sdc tests/targets.mk
	@mkdir -p $(@D)
	{ grep -v -e '$(CLOCK_LIMIT_LINE)' $<; echo 'set_max_transition -clock_path 60 [all_clocks]'; } > $@

$(NO_SLEW_LIMIT_SDC)/%.sdc: $(TARGETS_SDC_DIR)/%.sdc tests/targets.mk
	@mkdir -p $(@D)
	grep -v -e '$(CLOCK_LIMIT_LINE)' $< > $@

level_sdcs = $(foreach mode,$(CLOCK_SLEW_MODES),$(1)/$(2).$(mode).sdc)

targets-bad-rcc_plane: $(TARGETS_BAD)/late_clock.spef $(TARGETS_BAD)/open_nets.spef $(TARGETS_BAD)/crowded.def $(TARGETS_BAD)/heavy_clock.spef \
  $(call level_sdcs,$(SLEW_LIMIT_SDC),rcc_plane) $(call level_sdcs,$(NO_SLEW_LIMIT_SDC),rcc_plane)
	$(call level_targets,rcc_plane,$(TARGETS_BAD)/late_clock,$(rcc_plane_DEF),$(TARGETS_BAD)/late_clock.spef,$(rcc_plane_LOGS),, \
	  skew/plane_clk/SS insertion/core_clk/SS,none)
	$(call level_targets,rcc_plane,$(TARGETS_BAD)/crowded,$(TARGETS_BAD)/crowded.def,$(TARGETS_BAD)/open_nets.spef,$(rcc_plane_LOGS) $(TARGETS_BAD)/crowded.log,, \
	  parasitics/SS parasitics/FF hold_buffers/share slvt_share utilization,none)
	$(call level_targets,rcc_plane,$(TARGETS_BAD)/no_hold_repair,$(rcc_plane_DEF),$(TARGETS_BAD)/missing.spef,tests/cases/flow_without_hold_repair.log,, \
	  inputs hold_buffers/naming,none)
	$(call level_targets,rcc_plane,$(TARGETS_BAD)/heavy_clock,$(rcc_plane_DEF),$(TARGETS_BAD)/heavy_clock.spef,$(rcc_plane_LOGS),, \
	  $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),clock_slew/$(corner)/$(mode))),$(SLEW_LIMIT_SDC))
	$(call level_targets,rcc_plane,$(TARGETS_BAD)/no_slew_limit,$(rcc_plane_DEF),$(rcc_plane_SPEF),$(rcc_plane_LOGS),, \
	  clock_slew/limit/func clock_slew/limit/shift,$(NO_SLEW_LIMIT_SDC))
	$(call flat_timing,rcc_plane,$(TARGETS_BAD)/flat_late_clock,$(TARGETS_BAD)/late_clock.spef,,setup/func/SS hold/func/SS)
	$(call flat_timing,rcc_plane,$(TARGETS_BAD)/flat_open_nets,$(TARGETS_BAD)/open_nets.spef,,parasitics/func/SS parasitics/shift/FF)

# ROUTED TIMING GATE
# The gate at the end of each level's ECO, loaded with the ECO's database and extraction and one constraint made
# harsher than the layout meets: 200 ps of setup uncertainty, 60 ps of hold uncertainty, a 15 ps transition limit,
# or a 20 ps bound on the clock pins' slew. Each case must stop the gate on its own check.
ECO_GATE_BAD := $(TARGETS_BAD)/eco_gate

.PHONY: eco-gate-bad
eco-gate-bad: $(BUILD)/rcc_plane/11_eco.odb $(BUILD)/rcc_top/11_eco.odb tests/eco_gate/gate_bad.tcl
	@mkdir -p $(ECO_GATE_BAD)
	@$(foreach case,setup hold slew clock, \
	  ($(plane_ENV) FLOW_IN=$(BUILD)/rcc_plane/11_eco.odb FLOW_REPORTS=$(ECO_GATE_BAD)/rcc_plane GATE_SPEF=$(BUILD)/rcc_plane/11_eco.spef \
	    GATE_CASE=$(case) $(PNR) tests/eco_gate/gate_bad.tcl > $(ECO_GATE_BAD)/rcc_plane_$(case).log 2>&1; \
	    echo $$? > $(ECO_GATE_BAD)/rcc_plane_$(case).rc) & \
	  ($(top_ENV) FLOW_IN=$(BUILD)/rcc_top/11_eco.odb FLOW_REPORTS=$(ECO_GATE_BAD)/rcc_top GATE_SPEF=$(BUILD)/rcc_top/11_eco.spef \
	    GATE_CASE=$(case) $(PNR) tests/eco_gate/gate_bad.tcl > $(ECO_GATE_BAD)/rcc_top_$(case).log 2>&1; \
	    echo $$? > $(ECO_GATE_BAD)/rcc_top_$(case).rc) & ) wait
	@failed=0; for level in rcc_plane rcc_top; do for case in setup hold slew clock; do \
	  log=$(ECO_GATE_BAD)/$${level}_$${case}.log; \
	  if [ "$$(cat $(ECO_GATE_BAD)/$${level}_$${case}.rc)" = 0 ] && grep -q "^PASS gate/$$case:" $$log; then \
	    echo "$$level: $$(grep "^PASS gate/$$case:" $$log)"; \
	  else echo "$$level: FAIL gate/$$case: see $$log"; grep "^FAIL\|Error\|error" $$log | head -5; failed=1; fi; \
	done; done; \
	if [ $$failed = 0 ]; then echo "ECO GATE BAD PASS (8 of 8 cases stopped the gate)"; else echo "ECO GATE BAD FAIL"; exit 1; fi

# SCAN ENABLE AND TEST MODE
# The release 1.0 shift constraints, which hold scan_en and test_mode at their ports; constraints that hold scan_en on
# the scan flops' enable pins alone, as release 1.1 did; scan_en arriving 4,500 ps after the mean core_clk arrival,
# which no load meets; and the shift constraints with test_mode held at 1 by case analysis instead of timed into the
# cfg_clk gate's test pin, which leaves that pin untimed and the cfg_clk registers without their latency before the
# gate, so that paths into core_clk registers miss hold.
HELD_SCAN_EN_SDC := tests/cases/rcc_top.shift_held_scan_en.sdc
HELD_SCAN_FLOPS_SDC := tests/cases/rcc_top.shift_held_scan_flops.sdc
LATE_SCAN_EN_SDC := tests/cases/rcc_top.shift_late_scan_en.sdc
HELD_TEST_MODE_SDC := tests/cases/rcc_top.shift_held_test_mode.sdc

.PHONY: flat-timing-bad
flat-timing-bad:
	$(call flat_timing,rcc_top,$(TARGETS_BAD)/flat_held_scan_en,$(rcc_top_SPEF),$(rcc_plane_SPEF), \
	  constrained/shift/SS constrained/shift/FF scan_en_flops/shift/SS scan_en_flops/shift/FF scan_en_gates/shift/SS \
	  scan_en_gates/shift/FF test_mode_cfg_gate/shift/SS test_mode_cfg_gate/shift/FF,$(HELD_SCAN_EN_SDC))
	$(call flat_timing,rcc_top,$(TARGETS_BAD)/flat_held_scan_flops,$(rcc_top_SPEF),$(rcc_plane_SPEF), \
	  scan_en_flops/shift/SS scan_en_flops/shift/FF,$(HELD_SCAN_FLOPS_SDC))
	$(call flat_timing,rcc_top,$(TARGETS_BAD)/flat_late_scan_en,$(rcc_top_SPEF),$(rcc_plane_SPEF), \
	  scan_en_flops/shift/SS scan_en_flops/shift/FF scan_en_gates/shift/SS scan_en_gates/shift/FF,$(LATE_SCAN_EN_SDC))
	$(call flat_timing,rcc_top,$(TARGETS_BAD)/flat_held_test_mode,$(rcc_top_SPEF),$(rcc_plane_SPEF), \
	  test_mode_cfg_gate/shift/SS test_mode_cfg_gate/shift/FF hold/shift/SS hold/shift/FF,$(HELD_TEST_MODE_SDC))

targets-bad-rcc_top: $(TARGETS_BAD)/open_nets.spef $(TARGETS_BAD)/late_cfg.spef $(TARGETS_BAD)/heavy_clock_top.spef \
  $(call level_sdcs,$(SLEW_LIMIT_SDC),rcc_top) flat-timing-bad
	$(call level_targets,rcc_top,$(TARGETS_BAD)/wrong_schedule,$(rcc_top_DEF),$(rcc_top_SPEF),$(rcc_top_LOGS),tests/cases/skew_schedule_bad.tsv, \
	  offsets/coverage offsets/plan offsets/routed/SS offsets/paths,none)
	$(call level_targets,rcc_top,$(TARGETS_BAD)/late_cfg,$(rcc_top_DEF),$(TARGETS_BAD)/late_cfg.spef,$(rcc_top_LOGS),$(SKEW_SCHEDULE),balance/SS,none)
	$(call level_targets,rcc_top,$(TARGETS_BAD)/heavy_clock_top,$(rcc_top_DEF),$(TARGETS_BAD)/heavy_clock_top.spef,$(rcc_top_LOGS),$(SKEW_SCHEDULE), \
	  $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),clock_slew/$(corner)/$(mode))),$(SLEW_LIMIT_SDC))
	$(call flat_timing,rcc_top,$(TARGETS_BAD)/flat_open_nets_top,$(rcc_top_SPEF),$(TARGETS_BAD)/open_nets.spef,parasitics/func/SS parasitics/shift/FF)

# The arrivals of the last targets-rcc_top run, without the ring write rows at FF and with no figure for the state
# read hold out of the port at SS. Only the clock step runs again, so targets-rcc_top must have run first.
PORT_ROWS_BAD := $(TARGETS_BAD)/port_rows

targets-bad-ports:
	@test -s $(TARGETS_OUT)/rcc_top/targets/arrivals_SS.tsv && test -s $(TARGETS_OUT)/rcc_top/targets/arrivals_FF.tsv
	@rm -rf $(PORT_ROWS_BAD) && mkdir -p $(PORT_ROWS_BAD)
	python3 tests/cases/port_rows_edit.py $(TARGETS_OUT)/rcc_top/targets/arrivals_SS.tsv $(PORT_ROWS_BAD)/arrivals_SS.tsv \
	  --blank state_read/out/hold
	python3 tests/cases/port_rows_edit.py $(TARGETS_OUT)/rcc_top/targets/arrivals_FF.tsv $(PORT_ROWS_BAD)/arrivals_FF.tsv \
	  --drop ring_write
	@$(call target_step,$(PORT_ROWS_BAD),clocks,python3 tests/targets/clock_targets.py --level rcc_top \
	  --arrivals SS $(PORT_ROWS_BAD)/arrivals_SS.tsv --arrivals FF $(PORT_ROWS_BAD)/arrivals_FF.tsv \
	  --schedule $(SKEW_SCHEDULE) --ports $(PORT_ROWS_BAD)/sram_ports.tsv)
	@python3 tests/targets/verdict.py --folder $(PORT_ROWS_BAD) --title "rcc_top SRAM port rows from $(PORT_ROWS_BAD)" \
	  --steps clocks --items sram_ports --tables $(PORT_ROWS_BAD)/sram_ports.tsv --expect sram_ports

targets-bad: targets-bad-rcc_plane targets-bad-rcc_top targets-bad-ports

# SKEW SCHEDULE
# The routed schedule of the last targets-rcc_top run, for the hand-off and doc/.
RUN_NAME ?= $(shell git rev-parse --short HEAD)
.PHONY: doc-skew-schedule
doc-skew-schedule:
	test -s $(TARGETS_OUT)/rcc_top/targets/skew_schedule.tsv
	{ echo "# Generated by make doc-skew-schedule from the last make targets-rcc_top (tests/targets/clock_targets.py), run $(RUN_NAME); offsets in ps from the mean arrival of the clock's unscheduled sinks"; \
	  cat $(TARGETS_OUT)/rcc_top/targets/skew_schedule.tsv; } > doc/skew_schedule.tsv

# PLANE WINDOW
# The launch and capture times at the plane ports, from the plane clock's edge at the pin, that the flat layout
# meets. Functional mode only by default, the one in which the chip's plane logic drives the ports.
PLANE_WINDOW_SCENES ?= func_SS func_FF

.PHONY: plane-window plane-window-bad

# $(1) folder, $(2) SPEF of the top, $(3) SPEF of the partition, $(4) expected failures
define plane_window
	@rm -rf $(1) && mkdir -p $(1)
	@echo "plane window in $(1)"
	@$(foreach scene,$(PLANE_WINDOW_SCENES),$(call target_step,$(1),$(scene),$(call timer_inputs,rcc_top,$(word 2,$(subst _, ,$(scene))),$(if $(findstring SS,$(scene)),$(SLOW_LIBS),$(FAST_LIBS)),$(word 1,$(subst _, ,$(scene))),$(2)) \
	  TARGETS_PLANE_SPEF=$(3) TARGETS_MODE=$(word 1,$(subst _, ,$(scene))) TARGETS_TABLE=$(1)/$(scene)_window.txt $(TARGETS_STA) tests/targets/plane_window.tcl) & ) wait
	@python3 tests/targets/verdict.py --folder $(1) --title "plane window of rcc_top from $(rcc_top_NETLISTS), $(2) and $(3)" \
	  --steps $(PLANE_WINDOW_SCENES) --items parasitics window \
	  --tables $(foreach scene,$(PLANE_WINDOW_SCENES),$(1)/$(scene)_window.txt) $(if $(4),--expect $(4))
endef

plane-window:
	$(call plane_window,$(TARGETS_OUT)/plane_window,$(rcc_top_SPEF),$(rcc_plane_SPEF),)

# The damaged copy is made here rather than by a rule, because a rule on the partition's SPEF would rebuild
# the layout stages behind it whenever their inputs in the checkout have changed.
plane-window-bad:
	$(call plane_window,$(TARGETS_BAD)/window_missing_spef,$(TARGETS_BAD)/missing.spef,$(rcc_plane_SPEF),inputs)
	@test -s $(rcc_plane_SPEF)
	python3 tests/cases/spef_edit.py $(rcc_plane_SPEF) $(TARGETS_BAD)/window_open_nets.spef --drop 50
	$(call plane_window,$(TARGETS_BAD)/window_open_nets,$(rcc_top_SPEF),$(TARGETS_BAD)/window_open_nets.spef, \
	  $(foreach scene,$(PLANE_WINDOW_SCENES),parasitics/$(subst _,/,$(scene))))

# TIMING MODEL MARGINS
# The setup that the top's timing view asks on each AXI4-Lite input reaching several registers, against the
# routed netlist under the view's own constraints, SPEF and corner, counted per register and as the latest data
# against the earliest clock.
MODEL_MARGINS_OUT ?= $(TARGETS_OUT)/model_margins

.PHONY: model-margins model-margins-bad

# $(1) folder, $(2) SPEF, $(3) acceptance table, $(4) expected failures
define model_margins
	@rm -rf $(1) && mkdir -p $(1)
	@echo "timing model margins in $(1)"
	@$(call target_step,$(1),margins_SS,TARGETS_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(PLANE_VIEWS)" TARGETS_NETLIST=$(rcc_top_NETLIST) \
	  TARGETS_SPEF=$(2) TARGETS_SDC=$(BUILD)/rcc_top/abstract.sdc TARGETS_MODEL=$(BUILD)/views/rcc_top/rcc_top_SS.lib \
	  TARGETS_ACCEPT=$(3) TARGETS_MARGINS=$(1)/inputs.tsv TARGETS_REGISTERS=$(1)/registers.tsv \
	  $(TARGETS_STA) tests/targets/model_margins.tcl)
	@python3 tests/targets/verdict.py --folder $(1) --title "timing model margins of rcc_top from $(rcc_top_NETLIST), $(2) and $(3)" \
	  --steps margins_SS --items parasitics inputs --tables $(1)/inputs.tsv $(if $(4),--expect $(4))
endef

model-margins:
	$(call model_margins,$(MODEL_MARGINS_OUT),$(call view_spef,rcc_top,SS),$(ACCEPT_DIR)/model/rcc_top.SS.compare.tsv,)

model-margins-bad:
	$(call model_margins,$(TARGETS_BAD)/margins_missing_spef,$(TARGETS_BAD)/missing.spef,$(ACCEPT_DIR)/model/rcc_top.SS.compare.tsv,inputs)
