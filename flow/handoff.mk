# synchronous crossings and the divider restart
# Both reports time the flat design at both corners on sign-off's netlists and parasitics, like
# flat-timing.
.PHONY: crossing-report crossing-report-bad div-start-report

define flat_report
	@mkdir -p $(CHECKS); status=0; \
	for corner in slow fast; do \
	  tag=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  CORNER=$$corner TOP_NETLIST=$(SIGNOFF_OUT)/icterine_soa/layout/final.v \
	  LANE_NETLIST=$(SIGNOFF_OUT)/soa_lane/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/icterine_soa/parasitics/$$tag.spef \
	  LANE_SPEF=$(SIGNOFF_OUT)/soa_lane/parasitics/$$tag.spef \
	  $(STA) scripts/$(1).tcl > $(CHECKS)/$(1)_$$corner.rpt 2>&1 || status=1; \
	  $(SUMMARY) $(CHECKS)/$(1)_$$corner.rpt; \
	done; \
	exit $$status
endef

crossing-report:
	$(call flat_report,crossing_report)

div-start-report:
	$(call flat_report,div_start_report)

# Each report must fail on a bad input, for its own reason: the crossing report on an empty SPEF, on a
# lane whose clk_half no longer reaches its registers and on a lane 3 clk_half 150 ps late, the restart
# report on a lane without its restart register. The bad lanes are edited from the synthesized netlist.
crossing-report-bad:
	@mkdir -p $(CHECKS)
	sed '/ u_div (/,/);/ s/\.clk_half(clk_half)/.clk_half()/' $(LANE)/synth.v > $(CHECKS)/lane_without_half.v
	sed '/\\restart\$$_DFF_P_ /,/);/d' $(LANE)/synth.v > $(CHECKS)/lane_without_restart.v
	! CORNER=slow TOP_NETLIST=$(TOP)/synth.v LANE_NETLIST=$(LANE)/synth.v TOP_SPEF=/dev/null LANE_SPEF=/dev/null \
	  $(STA) scripts/crossing_report.tcl > $(CHECKS)/bad_crossing_spef.rpt 2>&1
	grep -q '^FAIL crossing_report slow: TOP_SPEF is not given or not a readable file' $(CHECKS)/bad_crossing_spef.rpt
	! CORNER=slow DEVELOPMENT=1 TOP_NETLIST=$(TOP)/synth.v LANE_NETLIST=$(CHECKS)/lane_without_half.v \
	  $(STA) scripts/crossing_report.tcl > $(CHECKS)/bad_crossing_report.rpt 2>&1
	grep -q '^FAIL crossing_report slow: no paths in ' $(CHECKS)/bad_crossing_report.rpt
	! CORNER=slow DEVELOPMENT=1 TOP_NETLIST=$(TOP)/synth.v LANE_NETLIST=$(LANE)/synth.v \
	  EXTRA_SDC=tests/cases/crossing_skew_bad.sdc $(STA) scripts/crossing_report.tcl > $(CHECKS)/bad_crossing_skew.rpt 2>&1
	grep -q '^FAIL crossing_report slow: crossing-register skew over 100 ps in lane3$$' $(CHECKS)/bad_crossing_skew.rpt
	! CORNER=slow DEVELOPMENT=1 TOP_NETLIST=$(TOP)/synth.v LANE_NETLIST=$(CHECKS)/lane_without_restart.v \
	  $(STA) scripts/div_start_report.tcl > $(CHECKS)/bad_div_start_report.rpt 2>&1
	grep -q '^FAIL div_start_report slow: no restart register ' $(CHECKS)/bad_div_start_report.rpt
	@tail -qn 1 $(CHECKS)/bad_crossing_spef.rpt $(CHECKS)/bad_crossing_report.rpt $(CHECKS)/bad_crossing_skew.rpt \
	  $(CHECKS)/bad_div_start_report.rpt

# hand-off views
# Each level is handed over from its final database. HANDOFF_STAGE names an earlier one for a trial,
# which gets neither SPEF nor GDS.
HANDOFF := $(PROJECT_ROOT)/build/handoff
HANDOFF_STAGE ?= final
.PHONY: handoff handoff-lane handoff-top

define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && LEVEL=$(1) CORNER=$$corner BUILD_DIR=$(BUILD)/$(1) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	  HANDOFF_DIR=$(HANDOFF)/$(1) $(OPENROAD) -log $(BUILD)/$(1)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	$(if $(filter final,$(HANDOFF_STAGE)),cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds,@echo "handoff: $(1) at stage $(HANDOFF_STAGE) has no GDS")
	ls -l $(HANDOFF)/$(1)
endef

handoff-lane: $(LANE)/$(HANDOFF_STAGE).odb
	$(call handoff_level,soa_lane)

handoff-top: $(TOP)/$(HANDOFF_STAGE).odb $(LANE)/soa_lane.lef
	$(call handoff_level,icterine_soa)

handoff: handoff-lane handoff-top

# excerpts of the two reports for runs/crossings: each report without its FIGURE lines, library warnings
# and path details, headed by the commit that wrote it
.PHONY: crossing-excerpts
crossing-excerpts:
	@mkdir -p runs/crossings
	@for report in crossing_report div_start_report; do \
	  for corner in slow fast; do \
	    test -s $(CHECKS)/$${report}_$$corner.rpt || { echo "no $(CHECKS)/$${report}_$$corner.rpt"; exit 1; }; \
	    grep -q "^PASS $$report $$corner\|^FAIL $$report $$corner" $(CHECKS)/$${report}_$$corner.rpt || \
	      { echo "$${report}_$$corner.rpt has no verdict"; exit 1; }; \
	    { echo "Excerpt of $(CHECKS)/$${report}_$$corner.rpt, written by make crossing-excerpts at commit $$(git rev-parse --short HEAD)"; \
	      awk '/^Worst paths/ {skip = 1} /^(PASS|FAIL) / {skip = 0} !skip && !/^Warning|^FIGURE/' \
	        $(CHECKS)/$${report}_$$corner.rpt; \
	    } > runs/crossings/$${report}_$$corner.txt; \
	  done; \
	done
