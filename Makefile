include tools/tools.mk
-include model/model.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(PLATFORM)/lib/NLDM
KIT_LEF   := $(PLATFORM)/lef
BUILD     := build
THREADS   := 8

# LIBRARIES
# RVT comes first, and the SRAM views last, because the first file sets the units.
FLAVOURS    := RVT LVT SLVT
corner_libs  = $(foreach vt,$(FLAVOURS),$(BUILD)/lib/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
                 $(BUILD)/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib $(BUILD)/lib/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
                 $(BUILD)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS   := $(call corner_libs,SS)
FAST_LIBS   := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SRAM_LIBS  := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
CELL_LEFS  := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS  := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef

# Flops without a scan twin, latches and the kit's congested small cells stay out.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# RTL
RTL_DIR    := rtl
RTL_FILES  := $(wildcard $(RTL_DIR)/*.sv)
# Empty builds the RTL default; a depth from 12 to 24 is for the throughput and size comparisons only.
FIFO_DEPTH ?=

# CONSTRAINTS
# The flow times the functional mode; scan enable and test mode are held by case analysis there.
PLANE_SDC ?= constraints/rcc_plane.func.sdc
TOP_SDC   ?= constraints/rcc_top.func.sdc

# SCAN
# Empty keeps the specification's limit of 500 flops a chain at the top; a number is only for trial layouts.
SCAN_CHAIN_LIMIT ?=
top_SCAN_CHAIN_LIMIT = $(SCAN_CHAIN_LIMIT)

# PICTURES
PICTURE := openroad -no_splash -no_init -exit
PALETTE := klayout -zz

# CONTENT STAMPS
# A stage runs again only when the sum over its inputs and settings changes; the stamp keeps its date otherwise.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:

.PHONY: all synth place plane-synth plane-floorplan plane-pdn plane-scan plane-gpl plane-stitch plane-place \
        plane-abstract plane-equivalence plane-early top-synth top-floorplan top-pdn top-scan top-gpl top-stitch top-place \
        top-early early floorplan-check clean

all: place
synth: plane-synth top-synth
place: plane-place top-place

# LAYOUT STAGES
# $(1) level, $(2) short name, $(3) SDC, $(4) black boxes, $(5) and $(6) Liberty and LEF of its partitions
define level_rules
$(2)_DIR    := $(BUILD)/$(1)
$(2)_LIBS    = $(SLOW_LIBS) $(SRAM_LIBS) $(5)
$(2)_LEFS    = $(CELL_LEFS) $(SRAM_LEFS) $(6)
$(2)_FLOW    = $(wildcard flow/lib/*.tcl) flow/$(1)/setup.tcl
$(2)_ENV     = FLOW_LEVEL=$(1) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
               FLOW_LIBS="$$($(2)_LIBS)" FLOW_LEFS="$$($(2)_LEFS)" FLOW_DONT_USE="$(DONT_USE)" FLOW_SDC=$(3) \
               FLOW_REPORTS=$$($(2)_DIR)/reports FLOW_SCAN_CHAIN_LIMIT=$$($(2)_SCAN_CHAIN_LIMIT)

$$($(2)_DIR)/synth.sum: FORCE $(RTL_FILES) $(3) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SRAM_LIBS)
	$$(call stamp,$(RTL_FILES) $(3) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SRAM_LIBS),$(SYNTH_VERSION) $(DONT_USE) $(THREADS) FIFO_DEPTH=$(FIFO_DEPTH) $(4) $($(2)_KEEP_MODULES))

$$($(2)_DIR)/1_synth.v: $$($(2)_DIR)/synth.sum
	@rm -rf $$(@D)/stages
	$$(call run_stage,$(2),1_synth,SYNTH_TOP=$(1) SYNTH_RTL="$(RTL_DIR)/rcc_pkg.sv $(RTL_DIR)/$(1).sv" SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_PARAMETERS="$(if $(filter plane,$(2)),$(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH)))" \
	  SYNTH_BLACKBOXES="$(4)" SYNTH_KEEP_MODULES="$($(2)_KEEP_MODULES)" SYNTH_STAGES=$$(@D)/stages SYNTH_REPORTS=$$(@D)/reports SYNTH_NETLIST=$$@ \
	  $(SYNTH) $(SYNTH_SCRIPT))

$$($(2)_DIR)/floorplan.sum: FORCE $$($(2)_DIR)/1_synth.v $$($(2)_FLOW) flow/$(1)/floorplan.tcl $(3) $(5) $(6)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/2_floorplan.odb: $$($(2)_DIR)/floorplan.sum
	$$(call pnr,$(2),flow/$(1)/floorplan.tcl,,2_floorplan,FLOW_NETLIST=$$($(2)_DIR)/1_synth.v)

$$($(2)_DIR)/pdn.sum: FORCE $$($(2)_DIR)/2_floorplan.odb $$($(2)_FLOW) flow/$(1)/pdn.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION))
$$($(2)_DIR)/3_pdn.odb: $$($(2)_DIR)/pdn.sum
	$$(call pnr,$(2),flow/$(1)/pdn.tcl,2_floorplan,3_pdn)

$$($(2)_DIR)/scan.sum: FORCE $$($(2)_DIR)/3_pdn.odb $$($(2)_FLOW) flow/steps/scan_swap.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION))
$$($(2)_DIR)/4_scan.odb: $$($(2)_DIR)/scan.sum
	$$(call pnr,$(2),flow/steps/scan_swap.tcl,3_pdn,4_scan)

$$($(2)_DIR)/gpl.sum: FORCE $$($(2)_DIR)/4_scan.odb $$($(2)_FLOW) flow/steps/global_place.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/5_gpl.odb: $$($(2)_DIR)/gpl.sum
	$$(call pnr,$(2),flow/steps/global_place.tcl,4_scan,5_gpl)

$$($(2)_DIR)/stitch.sum: FORCE $$($(2)_DIR)/5_gpl.odb $$($(2)_FLOW) flow/steps/scan_stitch.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $$($(2)_SCAN_CHAIN_LIMIT))
$$($(2)_DIR)/6_stitch.odb: $$($(2)_DIR)/stitch.sum
	$$(call pnr,$(2),flow/steps/scan_stitch.tcl,5_gpl,6_stitch,FLOW_VERILOG=$$($(2)_DIR)/6_stitch.v)

$$($(2)_DIR)/place.sum: FORCE $$($(2)_DIR)/6_stitch.odb $$($(2)_FLOW) flow/steps/detail_place.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/7_place.odb: $$($(2)_DIR)/place.sum
	$$(call pnr,$(2),flow/steps/detail_place.tcl,6_stitch,7_place,FLOW_DEF=$$($(2)_DIR)/7_place.def)

$$($(2)_DIR)/image.sum: FORCE $$($(2)_DIR)/7_place.odb flow/steps/image.tcl flow/steps/image_palette.py
	$$(call stamp,$$($(2)_DIR)/7_place.def flow/steps/image.tcl flow/steps/image_palette.py,)
$$($(2)_DIR)/$(1).png: $$($(2)_DIR)/image.sum
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$($(2)_LEFS)" FLOW_DEF=$$($(2)_DIR)/7_place.def FLOW_IMAGE=$$($(2)_DIR)/$(1)_full.png \
	  $(PICTURE) flow/steps/image.tcl > $$($(2)_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $$($(2)_DIR)/logs/image.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(PALETTE) -rd source=$$($(2)_DIR)/$(1)_full.png -rd target=$$@ \
	  -r flow/steps/image_palette.py >> $$($(2)_DIR)/logs/image.log 2>&1 || { tail -20 $$($(2)_DIR)/logs/image.log; exit 1; }

$(2)-synth: $$($(2)_DIR)/1_synth.v
$(2)-floorplan: $$($(2)_DIR)/2_floorplan.odb
$(2)-pdn: $$($(2)_DIR)/3_pdn.odb
$(2)-scan: $$($(2)_DIR)/4_scan.odb
$(2)-gpl: $$($(2)_DIR)/5_gpl.odb
$(2)-stitch: $$($(2)_DIR)/6_stitch.odb
$(2)-place: $$($(2)_DIR)/7_place.odb $$($(2)_DIR)/$(1).png
endef

# $(1) short name, $(2) stage, $(3) command; the log and the run time go to logs/
define run_stage
	@mkdir -p $($(1)_DIR)/logs $($(1)_DIR)/reports
	@echo "$(2): $($(1)_DIR)"; date +%s > $($(1)_DIR)/logs/$(2).start
	@$(3) > $($(1)_DIR)/logs/$(2).log 2>&1 || { tail -40 $($(1)_DIR)/logs/$(2).log; exit 1; }
	@echo "$(2) $$(( $$(date +%s) - $$(cat $($(1)_DIR)/logs/$(2).start) )) s" >> $($(1)_DIR)/logs/times.txt
endef

# $(1) short name, $(2) script, $(3) input stage, $(4) output stage, $(5) further settings
pnr = $(call run_stage,$(1),$(4),$($(1)_ENV) FLOW_IN=$(if $(3),$($(1)_DIR)/$(3).odb) FLOW_OUT=$@ $(5) $(PNR) $(2))

# LEVELS
# The top sees each partition through the views of the placed partition. The banks keep their hierarchy,
# so their cells can be fenced beside their RAMs.
top_KEEP_MODULES := rcc_bank_update rcc_bank_post
PLANE_VIEW_DIR := $(BUILD)/rcc_plane/views
PLANE_VIEWS    := $(PLANE_VIEW_DIR)/rcc_plane_SS.lib
PLANE_LEF      := $(PLANE_VIEW_DIR)/rcc_plane.lef
PLANE_CORNERS  := $(PLANE_VIEWS) $(PLANE_VIEW_DIR)/rcc_plane_FF.lib $(PLANE_VIEW_DIR)/rcc_plane_TT.lib

$(eval $(call level_rules,rcc_plane,plane,$(PLANE_SDC),,,))
$(eval $(call level_rules,rcc_top,top,$(TOP_SDC),rcc_plane,$(PLANE_VIEWS),$(PLANE_LEF)))

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, since a session with several corners gives
# every view the slow clock to output.
$(BUILD)/rcc_plane/abstract.sdc: $(PLANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BUILD)/rcc_plane/abstract.sum: FORCE $(BUILD)/rcc_plane/7_place.odb $(BUILD)/rcc_plane/abstract.sdc flow/steps/abstract.tcl \
    $(plane_FLOW) $(FAST_LIBS) $(TYPICAL_LIBS)
	$(call stamp,$(filter-out FORCE,$^),$(PNR_VERSION))

# $(1) corner, $(2) its libraries
abstract = $(call run_stage,plane,8_abstract_$(1),$(plane_ENV) FLOW_LIBS="$(2) $(SRAM_LIBS)" \
  FLOW_SDC=$(BUILD)/rcc_plane/abstract.sdc FLOW_IN=$(BUILD)/rcc_plane/7_place.odb FLOW_CORNER=$(1) \
  FLOW_OUT=$(PLANE_VIEW_DIR)/rcc_plane_$(1).lib FLOW_LEF=$(if $(filter SS,$(1)),$(PLANE_LEF)) $(PNR) flow/steps/abstract.tcl)

$(PLANE_CORNERS) $(PLANE_LEF) &: $(BUILD)/rcc_plane/abstract.sum
	@mkdir -p $(PLANE_VIEW_DIR)
	$(call abstract,SS,$(SLOW_LIBS))
	$(call abstract,FF,$(FAST_LIBS))
	$(call abstract,TT,$(TYPICAL_LIBS))

plane-abstract: $(PLANE_CORNERS) $(PLANE_LEF)

# EQUIVALENCE
# The stitched netlist of the partition against its RTL, in functional mode, without the scan outputs.
$(BUILD)/rcc_plane/lec.sum: FORCE $(BUILD)/rcc_plane/6_stitch.odb flow/steps/lec_netlist.tcl $(plane_FLOW)
	$(call stamp,$(filter-out FORCE,$^),$(PNR_VERSION))
$(BUILD)/rcc_plane/8_lec.v: $(BUILD)/rcc_plane/lec.sum
	$(call pnr,plane,flow/steps/lec_netlist.tcl,6_stitch,8_lec,FLOW_VERILOG=$@)

$(BUILD)/rcc_plane/equivalence.sum: FORCE $(BUILD)/rcc_plane/8_lec.v $(RTL_FILES) $(EQ_SCRIPT)
	$(call stamp,$(filter-out FORCE,$^),$(EQ_VERSION) $(EQ_WALL_S) $(THREADS) FIFO_DEPTH=$(FIFO_DEPTH))
$(BUILD)/rcc_plane/equivalence.pass: $(BUILD)/rcc_plane/equivalence.sum
	$(call run_stage,plane,9_equivalence,EQ_DIR=$(BUILD)/rcc_plane/equivalence EQ_TOP=rcc_plane \
	  EQ_NETLIST=$(BUILD)/rcc_plane/8_lec.v EQ_STAGES=$(BUILD)/rcc_plane/stages EQ_CLOCKS="plane_clk core_clk" \
	  EQ_CONSTANTS="scan_en=0 test_mode=0" EQ_REMOVE=scan_out EQ_LIBS="$(SLOW_LIBS)" EQ_RTL_DIR=$(RTL_DIR) \
	  EQ_RTL="$(RTL_DIR)/rcc_pkg.sv $(RTL_DIR)/rcc_plane.sv" EQ_PARAMETERS="$(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH))" \
	  EQ_THREADS=$(THREADS) EQ_WALL_S=$(EQ_WALL_S) $(EQ_SCRIPT))
	@touch $@

plane-equivalence: $(BUILD)/rcc_plane/equivalence.pass

# EARLY SIGN-OFF
# The constraints and taps of each placed level, in every mode and corner. The top reads the partition
# through its placed views.
$(BUILD)/signoff/rcc_plane.early/passed: $(BUILD)/rcc_plane/7_place.odb signoff/rcc_plane.toml $(PLANE_SDC) constraints/rcc_plane.shift.sdc
	$(call early,rcc_plane)

$(BUILD)/signoff/rcc_top.early/passed: $(BUILD)/rcc_top/7_place.odb $(PLANE_CORNERS) $(PLANE_LEF) signoff/rcc_top.toml $(TOP_SDC) constraints/rcc_top.shift.sdc
	$(call early,rcc_top)

# SIGNOFF PARTIAL is the best verdict of an early run, and anything else fails.
define early
	@rm -rf $(@D)
	signoff run signoff/$(1).toml -j $(THREADS) --early $(BUILD)/$(1)/7_place.def --out $(@D) 2>&1 | tee $(BUILD)/$(1)/logs/early.log
	@grep -q '^SIGNOFF PARTIAL' $(BUILD)/$(1)/logs/early.log
	@touch $@
endef

plane-early: $(BUILD)/signoff/rcc_plane.early/passed
top-early: $(BUILD)/signoff/rcc_top.early/passed
early: plane-early top-early

# FLOORPLAN TARGETS
floorplan-check: $(BUILD)/rcc_plane/7_place.odb $(BUILD)/rcc_top/7_place.odb $(PLANE_LEF)
	CHECK_LEVEL=rcc_plane CHECK_LAYOUT=$(BUILD)/rcc_plane/7_place.def $(PNR) tests/check_floorplan.tcl | tee $(BUILD)/rcc_plane/logs/floorplan_check.log
	CHECK_LEVEL=rcc_top CHECK_LAYOUT=$(BUILD)/rcc_top/7_place.def CHECK_LEFS="$(top_LEFS)" $(PNR) tests/check_floorplan.tcl \
	  | tee $(BUILD)/rcc_top/logs/floorplan_check.log
	@! grep -q '^FAIL' $(BUILD)/rcc_plane/logs/floorplan_check.log $(BUILD)/rcc_top/logs/floorplan_check.log

clean:
	rm -rf $(BUILD)/rcc_plane $(BUILD)/rcc_top $(BUILD)/lib $(BUILD)/signoff/rcc_plane.early $(BUILD)/signoff/rcc_top.early

# OWN CHECKS AND LANDING CHECKS
include tests/tests.mk
include ci.mk
