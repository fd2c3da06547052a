# CLOCK GROUPS BY STAGE
# The flow's clock group report from each saved stage of a level, written into a folder of its own. The stages
# are not prerequisites, so that a finished build elsewhere can be read without making anything in it.
CLOCK_REPORT_OUT     ?= $(TARGETS_OUT)/clock_report
CLOCK_REPORT_THREADS ?= 4
CLOCK_REPORT_STAGES  := 8_cts 9_grt 10_route 11_eco

.PHONY: clock-report clock-report-rcc_plane clock-report-rcc_top clock-report-bad

# $(1) level, $(2) short name
define clock_report
	@rm -rf $(CLOCK_REPORT_OUT)/$(1) && mkdir -p $(CLOCK_REPORT_OUT)/$(1)
	@failed=""; \
	for stage in $(CLOCK_REPORT_STAGES); do \
	  $($(2)_ENV) FLOW_THREADS=$(CLOCK_REPORT_THREADS) FLOW_REPORTS=$(CLOCK_REPORT_OUT)/$(1) FLOW_STAGE=$$stage \
	    FLOW_IN=$($(2)_DIR)/$$stage.odb FLOW_SPEF=$($(2)_DIR)/$$stage.spef $(PNR) flow/steps/clock_report.tcl \
	    > $(CLOCK_REPORT_OUT)/$(1)/$$stage.log 2>&1 && test -s $(CLOCK_REPORT_OUT)/$(1)/$${stage}_clock_groups.txt \
	    || failed="$$failed $$stage"; \
	  echo "$(1) $$stage: $(CLOCK_REPORT_OUT)/$(1)/$${stage}_clock_groups.txt"; \
	  grep -h '^\S* \(skew\|balance\|[a-z_0-9]*: [0-9]* sinks\)\|^pins with' $(CLOCK_REPORT_OUT)/$(1)/$${stage}_clock_groups.txt 2>/dev/null || tail -3 $(CLOCK_REPORT_OUT)/$(1)/$$stage.log; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) clock report failed at:$$failed"; exit 1; fi
endef

clock-report-rcc_plane:
	$(call clock_report,rcc_plane,plane)

clock-report-rcc_top:
	$(call clock_report,rcc_top,top)

clock-report: clock-report-rcc_plane clock-report-rcc_top

# The top's routed stage with a latency left on scheduled sinks, a bank without sinks and constraints that read back
# empty. It passes only when each of them stops the report, and the undamaged session still reports.
clock-report-bad:
	@rm -rf $(CLOCK_REPORT_OUT)/bad && mkdir -p $(CLOCK_REPORT_OUT)/bad
	@test -s $(top_DIR)/10_route.odb && test -s $(top_DIR)/10_route.spef
	$(top_ENV) FLOW_THREADS=$(CLOCK_REPORT_THREADS) FLOW_REPORTS=$(CLOCK_REPORT_OUT)/bad FLOW_STAGE=10_route \
	  FLOW_IN=$(top_DIR)/10_route.odb FLOW_SPEF=$(top_DIR)/10_route.spef $(PNR) tests/cases/clock_report_bad.tcl \
	  > $(CLOCK_REPORT_OUT)/bad/clock_report_bad.log 2>&1 || true
	@grep '^\(PASS\|FAIL\|CLOCK REPORT BAD\)' $(CLOCK_REPORT_OUT)/bad/clock_report_bad.log
	@grep -q '^CLOCK REPORT BAD PASS' $(CLOCK_REPORT_OUT)/bad/clock_report_bad.log
