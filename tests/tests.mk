# OWN CHECKS
# The uncontended latency from a partition's FIFO read port to the east pins, and the
# workload at the smallest and largest legal plane FIFO depths.
SIM_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(PLATFORM)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
LATENCY_LIMIT := 16

.PHONY: latency throughput

latency: $(BUILD)/latency/files.f
	$(SIM_RUN) -f $< --top rcc_latency_tb --seed 1 +limit=$(LATENCY_LIMIT) > $(BUILD)/latency/latency.log 2>&1 \
	  || { tail -20 $(BUILD)/latency/latency.log; exit 1; }
	grep '^latency ' $(BUILD)/latency/latency.log

$(BUILD)/latency/files.f: design.json FORCE
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	ls model/sram/*.sv >> $@
	printf '%s\n' tests/latency/rcc_latency_tb.sv $(SIM_CELLS) >> $@

throughput:
	SIM_RUN="$(SIM_RUN)" SIM_CELLS="$(SIM_CELLS)" DEPTHS="12 16 20 24" WORK=$(BUILD)/throughput tests/throughput_depths.sh

# RATE
# Every case of the rate bench on the RTL, and the four planes' stream into one bank at four seeds.
# A run named test.seedN passes +seed=N, and any other +seed=1.
RATE_RUNS := bank_run bank_run16 plane_run plane_mixed planes_turn bank_fill lost_light lost_sparse lost_stream \
             bank_rate.seed1 bank_rate.seed2 bank_rate.seed3 bank_rate.seed4

.PHONY: rate

rate: $(BUILD)/latency/files.f
	@mkdir -p $(BUILD)/rate
	@failed=""; \
	for run in $(RATE_RUNS); do \
	  test=$${run%%.seed*}; seed=1; \
	  case $$run in *.seed*) seed=$${run##*.seed};; esac; \
	  log=$(BUILD)/rate/$$run.log; \
	  if $(SIM_RUN) -f $< tests/ports/rcc_rate_tb.sv --top rcc_rate_tb --seed 1 +test=$$test +seed=$$seed > $$log 2>&1 \
	     && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL $$(grep -m1 'BENCH FAIL\|Error\|FATAL' $$log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "rate failed:$$failed"; exit 1; fi; \
	echo "rate passed"

# AXI4-LITE START STATES
# The AXI4-Lite bench on the RTL with legal power-up states deposited, and the rule that the
# configuration reset register never changes in the core cycle before a cfg_clk_out edge checked at
# every core edge. The sign-off runs the same bench from the simulator's own random start.
AXI_START_RUNS := test=powerup,start=stopped,seed=1 test=powerup,start=busy,seed=2 \
                  test=powerup,start=running,seed=3 test=stream,seed=1 test=reset,seed=3

.PHONY: axi-start

axi-start: $(BUILD)/latency/files.f
	@mkdir -p $(BUILD)/axi_start
	@failed=""; \
	for run in $(AXI_START_RUNS); do \
	  log=$(BUILD)/axi_start/$$run.log; \
	  if $(SIM_RUN) -f $< tests/axi/rcc_axi_tb.sv tests/axi/rcc_axi_start.sv --top rcc_axi_tb --seed 1 \
	       $$(echo $$run | tr ',' '\n' | sed 's/^/+/') > $$log 2>&1 \
	     && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; tail -3 $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "axi-start failed:$$failed"; exit 1; fi; \
	echo "axi-start passed"

# SRAM POWER VIEWS
# Each view must keep every timing arc and every other attribute of the kit's file, and carry no internal power
# or leakage. The bad run damages copies of one view in four ways and passes only when the check fails on each.
SRAM_VIEWS_BAD := $(BUILD)/sram_views_bad
SRAM_VIEW_GOOD := $(BUILD)/lib/fakeregfile_32x46.lib

sram_view_bad = python3 tests/cases/sram_view_edit.py $(1) $(SRAM_VIEW_GOOD) $(SRAM_VIEWS_BAD)/$(1).lib || exit 1; \
  $(call expect_failure,$(SRAM_VIEWS_BAD)/$(1).log,$(2),\
    python3 tests/sram_views/same_arcs.py $(KIT_LIB)/fakeregfile_32x46.lib $(SRAM_VIEWS_BAD)/$(1).lib)

.PHONY: sram-views sram-views-bad

sram-views: $(SRAM_LIBS) tests/sram_views/same_arcs.py
	python3 tests/sram_views/same_arcs.py $(foreach name,$(SRAM_NAMES),$(KIT_LIB)/$(name).lib $(BUILD)/lib/$(name).lib)

sram-views-bad: $(SRAM_LIBS) tests/sram_views/same_arcs.py tests/cases/sram_view_edit.py
	@rm -rf $(SRAM_VIEWS_BAD)
	@mkdir -p $(SRAM_VIEWS_BAD)
	@$(call sram_view_bad,arc,FAIL.*rdata_out from rclk (rising_edge) differs)
	@$(call sram_view_bad,internal-power,FAIL.*internal_power group in .*pin(rclk))
	@$(call sram_view_bad,leakage,FAIL.*has cell_leakage_power 128.9. not 0)
	@$(call sram_view_bad,capacitance,FAIL.*pin(wclk) has capacitance 0.03 where the kit has capacitance 0.025)
