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
SRAM_NAMES := fakeregfile_128x64 fakeregfile_32x46
SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(BUILD)/lib/$(name).lib)
CELL_LEFS  := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS  := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_32x46.lef

# Flops without a scan twin, latches and the kit's congested small cells stay out.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

$(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# The kit's register files carry placeholder internal energy on their pins and 128.9 uW of leakage, which the
# sign-off would count on top of the specification's figure for each macro. Their views here drop all internal
# power and set the leakage to 0, and keep the rest.
$(SRAM_LIBS): $(BUILD)/lib/%.lib: $(KIT_LIB)/%.lib flow/lib/sram_power_view.py
	@mkdir -p $(@D)
	python3 flow/lib/sram_power_view.py $< $@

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

# PICTURES AND GDS
PICTURE := openroad -no_splash -no_init -exit
PALETTE := klayout -zz
LAYOUT_PYTHON := python3
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# CONTENT STAMPS
# A stage runs again only when the sum over its inputs and settings changes; the stamp keeps its date otherwise.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:

.PHONY: all signoff views gds synth place plane-synth plane-floorplan plane-pdn plane-scan plane-gpl plane-stitch plane-place \
        plane-abstract plane-equivalence plane-early top-synth top-floorplan top-pdn top-scan top-gpl top-stitch top-place \
        top-early early floorplan-check clean

all: gds
synth: plane-synth top-synth
place: plane-place top-place
gds: plane-gds top-gds

# LAYOUT STAGES
# $(1) level, $(2) short name, $(3) SDC, $(4) black boxes, $(5) and $(6) Liberty and LEF of its partitions
define level_rules
$(2)_DIR    := $(BUILD)/$(1)
$(2)_LIBS    = $(SLOW_LIBS) $(SRAM_LIBS) $(5)
$(2)_FAST_LIBS = $(FAST_LIBS) $(SRAM_LIBS) $(7)
$(2)_LEFS    = $(CELL_LEFS) $(SRAM_LEFS) $(6)
$(2)_FLOW    = $(wildcard flow/lib/*.tcl) flow/$(1)/setup.tcl $(wildcard flow/$(1)/*.tsv) $(PNR_HOOKS) $(FAST_LIBS)
$(2)_ENV     = FLOW_LEVEL=$(1) FLOW_PLATFORM=$(PLATFORM) FLOW_THREADS=$(THREADS) \
               FLOW_LIBS="$$($(2)_LIBS)" FLOW_LEFS="$$($(2)_LEFS)" FLOW_DONT_USE="$(DONT_USE)" FLOW_SDC=$(3) \
               FLOW_REPORTS=$$($(2)_DIR)/reports FLOW_SCAN_CHAIN_LIMIT=$$($(2)_SCAN_CHAIN_LIMIT) \
               FLOW_FAST_LIBS="$$($(2)_FAST_LIBS)" FLOW_HOOKS=$(PNR_HOOKS)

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

$$($(2)_DIR)/image.sum: FORCE $$($(2)_DIR)/route/$(1).def flow/steps/image.tcl flow/steps/image_palette.py
	$$(call stamp,$$($(2)_DIR)/route/$(1).def flow/steps/image.tcl flow/steps/image_palette.py,)
$$($(2)_DIR)/$(1).png: $$($(2)_DIR)/image.sum
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$($(2)_LEFS)" FLOW_DEF=$$($(2)_DIR)/route/$(1).def FLOW_IMAGE=$$($(2)_DIR)/$(1)_full.png \
	  $(PICTURE) flow/steps/image.tcl > $$($(2)_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $$($(2)_DIR)/logs/image.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(PALETTE) -rd source=$$($(2)_DIR)/$(1)_full.png -rd target=$$@ \
	  -r flow/steps/image_palette.py >> $$($(2)_DIR)/logs/image.log 2>&1 || { tail -20 $$($(2)_DIR)/logs/image.log; exit 1; }

$$($(2)_DIR)/cts.sum: FORCE $$($(2)_DIR)/7_place.odb $$($(2)_FLOW) flow/steps/clock_tree.tcl flow/$(1)/clock.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/8_cts.odb: $$($(2)_DIR)/cts.sum
	$$(call pnr,$(2),flow/steps/clock_tree.tcl,7_place,8_cts)

$$($(2)_DIR)/grt.sum: FORCE $$($(2)_DIR)/8_cts.odb $$($(2)_FLOW) flow/steps/global_route.tcl flow/$(1)/clock.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/9_grt.odb: $$($(2)_DIR)/grt.sum
	$$(call pnr,$(2),flow/steps/global_route.tcl,8_cts,9_grt)
	@test -s $$($(2)_DIR)/9_grt.guide

$$($(2)_DIR)/route.sum: FORCE $$($(2)_DIR)/9_grt.odb $$($(2)_FLOW) flow/steps/detail_route.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/10_route.odb: $$($(2)_DIR)/route.sum
	$$(call pnr,$(2),flow/steps/detail_route.tcl,9_grt,10_route)

# The last misses are repaired on the routed database, with only the changed nets routed again.
$$($(2)_DIR)/eco.sum: FORCE $$($(2)_DIR)/10_route.odb $$($(2)_FLOW) flow/$(1)/eco.tcl flow/$(1)/clock.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION) $(THREADS))
$$($(2)_DIR)/11_eco.odb: $$($(2)_DIR)/eco.sum
	$$(call pnr,$(2),flow/$(1)/eco.tcl,10_route,11_eco)

# The hand-off files of the level: routed DEF, netlist, SPEF and the constraints as the flow read them.
$$($(2)_DIR)/final.sum: FORCE $$($(2)_DIR)/11_eco.odb $$($(2)_FLOW) flow/steps/finish.tcl $(3)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION))
$$($(2)_DIR)/12_final.odb $$($(2)_DIR)/route/$(1).def $$($(2)_DIR)/route/$(1).v $$($(2)_DIR)/route/$(1).spef &: $$($(2)_DIR)/final.sum
	$$(call pnr,$(2),flow/steps/finish.tcl,11_eco,12_final,FLOW_OUT=$$($(2)_DIR)/12_final.odb FLOW_OUT_DIR=$$($(2)_DIR)/route)

# GDS
# The technology file's LEF paths count from the DEF's folder, so it is written beside the DEF.
$$($(2)_DIR)/gds/$(1).gds: $$($(2)_DIR)/route/$(1).def $(8)
	@mkdir -p $$(@D)
	$(LAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $$($(2)_DIR)/route/$(1).lyt --reference-dir $$($(2)_DIR)/route --lef-files $$($(2)_LEFS)
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(PALETTE) -rd design_name=$(1) -rd in_def=$$($(2)_DIR)/route/$(1).def \
	  -rd in_files="$(CELL_GDS) $(8)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$$($(2)_DIR)/route/$(1).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$($(2)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(2)_DIR)/logs/gds.log; rm -f $$@; exit 1; }

$(2)-synth: $$($(2)_DIR)/1_synth.v
$(2)-floorplan: $$($(2)_DIR)/2_floorplan.odb
$(2)-pdn: $$($(2)_DIR)/3_pdn.odb
$(2)-scan: $$($(2)_DIR)/4_scan.odb
$(2)-gpl: $$($(2)_DIR)/5_gpl.odb
$(2)-stitch: $$($(2)_DIR)/6_stitch.odb
$(2)-place: $$($(2)_DIR)/7_place.odb
$(2)-cts: $$($(2)_DIR)/8_cts.odb
$(2)-grt: $$($(2)_DIR)/9_grt.odb
$(2)-route: $$($(2)_DIR)/10_route.odb
$(2)-eco: $$($(2)_DIR)/11_eco.odb
$(2)-final: $$($(2)_DIR)/12_final.odb
$(2)-gds: $$($(2)_DIR)/gds/$(1).gds $$($(2)_DIR)/$(1).png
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

$(eval $(call level_rules,rcc_plane,plane,$(PLANE_SDC),,,,,))
$(eval $(call level_rules,rcc_top,top,$(TOP_SDC),rcc_plane,$(PLANE_VIEWS),$(PLANE_LEF),$(PLANE_VIEW_DIR)/rcc_plane_FF.lib,$(BUILD)/rcc_plane/gds/rcc_plane.gds))

# TIMING AND LAYOUT VIEWS
# Each corner's timing view is written in a session of its own, since a session with several corners gives
# every view the slow clock to output. The constraints leave out the driving cells, which would otherwise be
# counted into every arc.
# The top's views are written from the sign-off's parasitics, which the hand-off package carries beside the
# netlist, so they can only follow the top's sign-off run. The partition's stay on the flow's extraction,
# because the top's layout and sign-off read them.
# $(1) level, $(2) corner
view_spef = $(if $(filter rcc_top,$(1)),$(BUILD)/signoff/rcc_top/parasitics/$(2).spef,$(BUILD)/$(1)/route/$(1).spef)

# $(1) level, $(2) short name, $(3) SDC, $(4) views of its partitions without the corner and suffix
define level_views
$(2)_VIEW_DIR := $(BUILD)/$(1)/views
$(2)_VIEW_LIBS := $$($(2)_VIEW_DIR)/$(1)_SS.lib $$($(2)_VIEW_DIR)/$(1)_FF.lib $$($(2)_VIEW_DIR)/$(1)_TT.lib
$(2)_VIEW_LEF := $$($(2)_VIEW_DIR)/$(1).lef

$(BUILD)/$(1)/abstract.sdc: $(3)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(BUILD)/$(1)/abstract.sum: FORCE $(BUILD)/$(1)/12_final.odb $(sort $(foreach corner,SS FF TT,$(call view_spef,$(1),$(corner)))) \
    $(BUILD)/$(1)/abstract.sdc flow/steps/abstract.tcl $(PNR_VIEW_HOOKS) $$($(2)_FLOW) $(FAST_LIBS) $(TYPICAL_LIBS) \
    $(if $(4),$(4)_FF.lib $(4)_TT.lib)
	$$(call stamp,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$$($(2)_VIEW_LIBS) $$($(2)_VIEW_LEF) &: $(BUILD)/$(1)/abstract.sum
	@mkdir -p $$($(2)_VIEW_DIR)
	$$(call abstract,$(1),$(2),SS,$(SLOW_LIBS) $(if $(4),$(4)_SS.lib))
	$$(call abstract,$(1),$(2),FF,$(FAST_LIBS) $(if $(4),$(4)_FF.lib))
	$$(call abstract,$(1),$(2),TT,$(TYPICAL_LIBS) $(if $(4),$(4)_TT.lib))

$(2)-abstract: $$($(2)_VIEW_LIBS) $$($(2)_VIEW_LEF)
endef

# $(1) level, $(2) short name, $(3) corner, $(4) its libraries
abstract = $(call run_stage,$(2),13_abstract_$(3),$($(2)_ENV) FLOW_LIBS="$(4) $(SRAM_LIBS)" FLOW_FAST_LIBS= \
  FLOW_SDC=$(BUILD)/$(1)/abstract.sdc FLOW_IN=$(BUILD)/$(1)/12_final.odb FLOW_CORNER=$(3) FLOW_VIEW_HOOKS=$(PNR_VIEW_HOOKS) \
  FLOW_SPEF=$(call view_spef,$(1),$(3)) FLOW_OUT=$($(2)_VIEW_DIR)/$(1)_$(3).lib \
  FLOW_LEF=$(if $(filter SS,$(3)),$($(2)_VIEW_LEF)) $(PNR) flow/steps/abstract.tcl)

$(eval $(call level_views,rcc_plane,plane,$(PLANE_SDC),))
$(eval $(call level_views,rcc_top,top,$(TOP_SDC),$(PLANE_VIEW_DIR)/rcc_plane))

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of each mode as the timer resolved them
# on the routed layout, for each level.
# $(1) level, $(2) short name
define level_handoff
$(BUILD)/views/$(1)/$(1).%.sdc: $(BUILD)/$(1)/12_final.odb $(BUILD)/$(1)/route/$(1).spef constraints/$(1).%.sdc flow/steps/mode_sdc.tcl \
  $$($(2)_LIBS) $$($(2)_FAST_LIBS)
	$$(call run_stage,$(2),14_sdc_$$*,$($(2)_ENV) FLOW_SDC=constraints/$(1).$$*.sdc \
	  FLOW_IN=$(BUILD)/$(1)/12_final.odb FLOW_SPEF=$(BUILD)/$(1)/route/$(1).spef FLOW_OUT=$$@ $(PNR) flow/steps/mode_sdc.tcl)

$(2)_HANDOFF := $(addprefix $(BUILD)/views/$(1)/,$(1).gds $(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc)

$(BUILD)/views/$(1)/$(1).gds: $(BUILD)/$(1)/gds/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/views/$(1)/$(1).lef: $$($(2)_VIEW_LEF)
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/views/$(1)/$(1)_%.lib: $$($(2)_VIEW_DIR)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/views/$(1)/$(1).v: $(BUILD)/$(1)/route/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/views/$(1)/$(1).spef: $(BUILD)/$(1)/route/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call level_handoff,rcc_plane,plane))
$(eval $(call level_handoff,rcc_top,top))

views: $(plane_HANDOFF) $(top_HANDOFF)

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
# through the views of the routed partition.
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

# WHOLE SIGN-OFF
# Every level from its RTL to GDS and its views, then the sign-off command on the partition and on the top,
# one at a time, and the project's own checks. Each step runs even when an earlier one failed, and the
# target fails at the end if any did. The command records each run's figures in runs/signoff.csv.
SIGNOFF_RUN_JOBS := 8
OWN_CHECKS := targets-rcc_plane targets-rcc_top flat-timing scan-shift reset-x latency axi-start rate sram-views

signoff: plane-gds top-gds $(plane_HANDOFF) $(filter-out %.lib %.lef,$(top_HANDOFF))
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	for level in rcc_plane rcc_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_RUN_JOBS) --record --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1 || failed="$$failed $$level"; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff/$$level.log)"; \
	done; \
	$(MAKE) --no-print-directory views > $(BUILD)/signoff/views.log 2>&1 || failed="$$failed views"; \
	echo "views: $$(tail -1 $(BUILD)/signoff/views.log)"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(BUILD)/signoff/$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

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
include tests/netlist.mk
include tests/targets.mk
include tests/clock_report.mk
include tests/analysis.mk
include tests/mutants/mutants.mk
include tests/mutants/update.mk
include tests/mutants/write.mk
include handoff.mk
include ci.mk
