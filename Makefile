PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build/flow
RTL_DIR ?= $(PROJECT_ROOT)/rtl
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_ROOT RTL_DIR THREADS

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred here and the flops come out as
# DFFHQN. The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views lane-check lane-check-bad
.PHONY: top-synth top-floorplan top-pdn top-place top-check
.PHONY: lane top clean-flow FORCE

lane: lane-place lane-check
top: top-place top-check

# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when one differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(STAMP_VARS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FLOW_COMMON := flow/setup.tcl flow/report.tcl flow/levels.tcl

# lane synthesis
LANE := $(BUILD)/soa_lane
LANE_ORFS_RESULTS := $(LANE)/orfs/results/asap7/soa_lane/base

$(LANE)/synth.stamp: private STAMP_VARS = $(RTL_DIR) $(DONT_USE)
$(LANE)/synth.stamp: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/soa_lane.mk constraints/soa_lane.func.sdc FORCE
	$(stamp)

$(LANE)/synth.v: $(LANE)/synth.stamp
	rm -rf $(LANE)/orfs
	/usr/bin/time -f "synth %e s" -o $(LANE)/synth.time \
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/soa_lane.mk WORK_HOME=$(LANE)/orfs $(LANE_ORFS_RESULTS)/1_2_yosys.v
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(LANE)/orfs/reports/asap7/soa_lane/base/synth_stat.txt $(LANE)/synth_stat.txt

lane-synth: $(LANE)/synth.v

# lane floorplan, grid and placement
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs = $(if $(filter icterine_soa,$(1)),$(PLATFORM_LEF)/fakeram_256x128.lef$(comma)$(PLATFORM_LEF)/fakeram7_256x256.lef$(comma)$(PLATFORM_LEF)/fakeram7_128x64.lef$(comma)$(LANE)/soa_lane.lef)
comma := ,

define openroad_session
	cd $(PROJECT_ROOT) && LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) $(if $(4),CORNER=$(4)) $(if $(5),MODE=$(5)) \
	/usr/bin/time -f "$(2) %e s" -o $(BUILD)/$(1)/$(2).time \
	$(OPENROAD) -log $(BUILD)/$(1)/$(2).log flow/$(3)
	! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(BUILD)/$(1)/$(2).log
endef

define openroad_stage
	$(call openroad_session,$(1),$(2),$(3),$(4),$(5))
	klayout -zz -rd def_file=$(BUILD)/$(1)/$(2).def -rd png=$(BUILD)/$(1)/$(2).png \
	-rd lefs=$(call picture_lefs,$(1)) -r flow/picture.py
endef

$(LANE)/floorplan.stamp: $(LANE)/synth.v flow/soa_lane/floorplan.tcl flow/soa_lane/pins.tcl flow/scan.tcl constraints/soa_lane.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call openroad_stage,soa_lane,floorplan,soa_lane/floorplan.tcl)
lane-floorplan: $(LANE)/floorplan.odb

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb flow/soa_lane/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/pdn.odb: $(LANE)/pdn.stamp
	$(call openroad_stage,soa_lane,pdn,soa_lane/pdn.tcl)
lane-pdn: $(LANE)/pdn.odb

$(LANE)/place.stamp: $(LANE)/pdn.odb flow/place.tcl flow/soa_lane/pins.tcl flow/scan.tcl constraints/soa_lane.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/place.odb: $(LANE)/place.stamp
	$(call openroad_stage,soa_lane,place,place.tcl)
lane-place: $(LANE)/place.odb

# lane views for the top, one session a corner
# STAMP_VARS is private to each stamp that sets it: inherited by the prerequisites, it rewrote their stamps
# and made the whole chain run again.
# VIEW_STAGE=cts gives early views from the lane's clock tree, so that the top can go on while the lane routes.
VIEW_STAGE ?= final
$(LANE)/views.stamp: private STAMP_VARS = $(VIEW_STAGE)
$(LANE)/views.stamp: $(LANE)/$(VIEW_STAGE).odb flow/views.tcl flow/parasitics.tcl constraints/soa_lane.view.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/soa_lane.lef: $(LANE)/views.stamp
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && LEVEL=soa_lane CORNER=$$corner BUILD_DIR=$(LANE) VIEW_STAGE=$(VIEW_STAGE) \
	  $(OPENROAD) -log $(LANE)/views_$$corner.log flow/views.tcl || exit 1; \
	done
lane-views: $(LANE)/soa_lane.lef

lane-check: $(LANE)/place.odb
	cd $(PROJECT_ROOT) && LEVEL=soa_lane DESIGN=$(LANE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The first pin of the placed lane's DEF is moved to the north edge, and the check must fail on it.
lane-check-bad: $(LANE)/place.odb
	awk '/^DIEAREA/ { height = $$8 } \
	  /^PINS/ { pins = 1 } \
	  pins && !moved && /\+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \) N/, "( " $$4 " " (height - 19) " ) N"); moved = 1 } \
	  { print }' $(LANE)/place.def > $(LANE)/bad_pin.def
	cd $(PROJECT_ROOT) && ! LEVEL=soa_lane DESIGN=$(LANE)/bad_pin.def $(OPENROAD) scripts/check_floorplan.tcl

# top synthesis
TOP := $(BUILD)/icterine_soa
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/icterine_soa/base

$(TOP)/synth.stamp: private STAMP_VARS = $(RTL_DIR) $(DONT_USE)
$(TOP)/synth.stamp: $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/icterine_soa.mk constraints/icterine_soa.func.sdc FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/orfs
	/usr/bin/time -f "synth %e s" -o $(TOP)/synth.time \
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/icterine_soa.mk WORK_HOME=$(TOP)/orfs $(TOP_ORFS_RESULTS)/1_2_yosys.v
	perl -0pe 's/soa_lane #\(\s*\.TAPS\([^)]*\)\s*\)/soa_lane/g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(TOP)/orfs/reports/asap7/icterine_soa/base/synth_stat.txt $(TOP)/synth_stat.txt

top-synth: $(TOP)/synth.v

# top floorplan, grid and placement with the lane as a macro
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LANE)/soa_lane.lef flow/icterine_soa/floorplan.tcl flow/scan.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call openroad_stage,icterine_soa,floorplan,icterine_soa/floorplan.tcl)
top-floorplan: $(TOP)/floorplan.odb

$(TOP)/pdn.stamp: $(TOP)/floorplan.odb flow/icterine_soa/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call openroad_stage,icterine_soa,pdn,icterine_soa/pdn.tcl)
top-pdn: $(TOP)/pdn.odb

$(TOP)/place.stamp: $(TOP)/pdn.odb flow/place.tcl flow/scan.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call openroad_stage,icterine_soa,place,place.tcl)
top-place: $(TOP)/place.odb

top-check: $(TOP)/place.odb
	cd $(PROJECT_ROOT) && LEVEL=icterine_soa DESIGN=$(TOP)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# clock tree, routing and GDS of each level
# cts, grt and route follow place in a chain of their own stamps, so a level can start again at any of them.
# The GDS follows a stamp too, not file dates: a new checkout dates flow/gds.sh after the build's GDS, and
# a lane GDS written again from the same database is a file that no lane sign-off run has judged, which
# leaves the top's levels check open.
# The top's tree reads the routed lane's insertion delay, timed on sign-off's extraction.
define late_stages
$(1)/cts.stamp: $(1)/place.odb flow/cts.tcl flow/balance.tcl flow/clock.tcl flow/scan.tcl constraints/$(2).func.sdc $$(FLOW_COMMON) $(4) FORCE
	$$(stamp)
$(1)/cts.odb: $(1)/cts.stamp
	$$(call openroad_stage,$(2),cts_tree,cts.tcl,slow)
	$$(call openroad_stage,$(2),cts,balance.tcl,slow)

$(1)/hold.stamp: $(1)/cts.odb flow/hold.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc $$(FLOW_COMMON) FORCE
	$$(stamp)
$(1)/hold.odb: $(1)/hold.stamp
	$$(call openroad_stage,$(2),hold_func_fast,hold.tcl,fast,func)
	$$(call openroad_stage,$(2),hold_func_slow,hold.tcl,slow,func)
	$$(call openroad_stage,$(2),hold_shift_fast,hold.tcl,fast,shift)
	$$(call openroad_stage,$(2),hold,hold.tcl,slow,shift)

$(1)/grt.stamp: $(1)/hold.odb flow/grt.tcl flow/vt.tcl constraints/$(2).func.sdc $$(FLOW_COMMON) FORCE
	$$(stamp)
$(1)/grt.odb: $(1)/grt.stamp
	$$(call openroad_stage,$(2),grt,grt.tcl,slow)

$(1)/route.stamp: $(1)/grt.odb $(5) flow/route.tcl $(if $(7),flow/$(7) flow/route_access.tcl) flow/parasitics.tcl constraints/$(2).func.sdc $$(FLOW_COMMON) FORCE
	$$(stamp)
$(1)/route.odb: $(1)/route.stamp
	$$(call openroad_stage,$(2),route,$(or $(7),route.tcl),slow)

$(1)/eco.stamp: $(1)/route.odb flow/eco.tcl flow/parasitics.tcl flow/vt.tcl flow/clock.tcl constraints/$(2).func.sdc $$(FLOW_COMMON) FORCE
	$$(stamp)
$(1)/eco.odb: $(1)/eco.stamp
	$$(call openroad_stage,$(2),eco_slow,eco.tcl,slow,setup)
	$$(call openroad_stage,$(2),eco_fast,eco.tcl,fast,hold)
	$$(call openroad_stage,$(2),eco,eco.tcl,slow,hold)

$(1)/gds.stamp: $(1)/$(or $(6),eco).odb flow/gds.sh $(3) FORCE
	$$(stamp)
$(1)/final.gds: $(1)/gds.stamp
	cp $(1)/$(or $(6),eco).odb $(1)/final.odb
	cp $(1)/$(or $(6),eco).def $(1)/final.def
	cp $(1)/$(or $(6),eco).v $(1)/final.v
	flow/gds.sh $(2) $(1) $(3)
$(1)/final.odb: $(1)/final.gds
endef

$(eval $(call late_stages,$(LANE),soa_lane,))
$(eval $(call late_stages,$(TOP),icterine_soa,$(LANE)/soa_lane.lef $(LANE)/final.gds,$(LANE)/eco.latency.rpt,$(TOP)/route_start.odb,eco_wire,route_more.tcl))
$(LANE)/eco.latency.rpt: $(LANE)/eco.odb

# Before routing, the top repairs slew at the slow corner on its global routes, hold at the fast corner
# in each mode, and setup at the slow corner.
$(TOP)/grt_hold.stamp: $(TOP)/grt.odb flow/grt_hold.tcl constraints/icterine_soa.func.sdc constraints/icterine_soa.shift.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/grt_hold.odb: $(TOP)/grt_hold.stamp
	$(call openroad_stage,icterine_soa,grt_slew,grt_hold.tcl,slow,func)
	$(call openroad_stage,icterine_soa,grt_hold_func,grt_hold.tcl,fast,func)
	$(call openroad_stage,icterine_soa,grt_hold_shift,grt_hold.tcl,fast,shift)
	$(call openroad_stage,icterine_soa,grt_hold,grt_hold.tcl,slow,func)

# The top's detailed route runs in two stages, the first stopped after the iteration numbered
# ROUTE_START_ITERATIONS (flow/route.tcl), so that each stage fits in a working session. The second
# (the top's route stage) takes up its wires with flow/route_more.tcl.
ROUTE_START_ITERATIONS ?= 3
export ROUTE_START_ITERATIONS
$(TOP)/route_start.stamp: private STAMP_VARS = $(ROUTE_START_ITERATIONS)
$(TOP)/route_start.stamp: $(TOP)/grt_hold.odb flow/route.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/route_start.odb: $(TOP)/route_start.stamp
	$(call openroad_session,icterine_soa,route_start,route.tcl,slow)

# After the Vt swaps, the top upsizes drivers for slew at SS and clock-pin slew at TT, puts delay cells
# on the functional hold endpoints left at FF, and routes the changed nets again.
$(TOP)/eco_route.stamp: $(TOP)/eco.odb flow/eco_route.tcl flow/route_access.tcl flow/parasitics.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_route.odb: $(TOP)/eco_route.stamp
	$(call openroad_session,icterine_soa,eco_route_slew,eco_route.tcl,slow)
	$(call openroad_session,icterine_soa,eco_route_clock,eco_route.tcl,typical)
	$(call openroad_stage,icterine_soa,eco_route,eco_route.tcl,fast)
	$(call openroad_session,icterine_soa,eco_route_report,eco_route.tcl,slow)

# the Vt swaps of eco.tcl once more, on the ECO's extraction
$(TOP)/eco_final.stamp: $(TOP)/eco_route.odb flow/eco.tcl flow/parasitics.tcl flow/vt.tcl flow/clock.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_final.odb: $(TOP)/eco_final.stamp
	$(call openroad_stage,icterine_soa,eco_final_slow,eco.tcl,slow,setup)
	$(call openroad_stage,icterine_soa,eco_final_fast,eco.tcl,fast,hold)
	$(call openroad_stage,icterine_soa,eco_final,eco.tcl,slow,hold)

# delay cells on the shift-mode hold endpoints that the first ECO pass moved
$(TOP)/eco_patch.stamp: $(TOP)/eco_final.odb flow/eco_route.tcl flow/route_access.tcl flow/parasitics.tcl constraints/icterine_soa.func.sdc constraints/icterine_soa.shift.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_patch.odb: $(TOP)/eco_patch.stamp
	$(call openroad_session,icterine_soa,eco_patch_shift,eco_route.tcl,fast)
	$(call openroad_stage,icterine_soa,eco_patch,eco_route.tcl,fast)
	$(call openroad_session,icterine_soa,eco_patch_report,eco_route.tcl,slow)

# repeaters for slew and second leaf buffers for clock-pin slew
$(TOP)/eco_slew.stamp: $(TOP)/eco_patch.odb flow/eco_route.tcl flow/route_access.tcl flow/parasitics.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_slew.odb: $(TOP)/eco_slew.stamp
	$(call openroad_session,icterine_soa,eco_slew_list,eco_route.tcl,slow)
	$(call openroad_session,icterine_soa,eco_slew_clock,eco_route.tcl,typical)
	$(call openroad_stage,icterine_soa,eco_slew,eco_route.tcl,fast)
	$(call openroad_session,icterine_soa,eco_slew_report,eco_route.tcl,slow)

# upper-layer routing of the channel wires still over the slew limit after the third pass
$(TOP)/eco_wire.stamp: $(TOP)/eco_slew.odb flow/eco_wire.tcl flow/route_access.tcl flow/parasitics.tcl constraints/icterine_soa.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_wire.odb: $(TOP)/eco_wire.stamp
	$(call openroad_session,icterine_soa,eco_wire_list,eco_wire.tcl,slow)
	$(call openroad_stage,icterine_soa,eco_wire,eco_wire.tcl,fast)
	$(call openroad_session,icterine_soa,eco_wire_report,eco_wire.tcl,slow)

# the fourth pass: hold at FF in both modes after the third, and the largest buffer on the channel wires;
# it ran at commit fc29d01 and is outside the top's chain, which ends at eco_wire
$(TOP)/eco_last.stamp: $(TOP)/eco_slew.odb flow/eco_route.tcl flow/route_access.tcl flow/parasitics.tcl constraints/icterine_soa.func.sdc constraints/icterine_soa.shift.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco_last.odb: $(TOP)/eco_last.stamp
	$(call openroad_session,icterine_soa,eco_last_shift,eco_route.tcl,fast)
	$(call openroad_session,icterine_soa,eco_last_slew,eco_route.tcl,slow)
	$(call openroad_stage,icterine_soa,eco_last,eco_route.tcl,fast)
	$(call openroad_session,icterine_soa,eco_last_report,eco_route.tcl,slow)

.PHONY: lane-cts lane-hold lane-grt lane-route lane-eco lane-gds top-cts top-hold top-grt top-route-start top-route top-eco top-gds
lane-cts: $(LANE)/cts.odb
lane-hold: $(LANE)/hold.odb
lane-grt: $(LANE)/grt.odb
lane-route: $(LANE)/route.odb
lane-eco: $(LANE)/eco.odb
lane-gds: $(LANE)/final.gds
top-cts: $(TOP)/cts.odb
top-hold: $(TOP)/hold.odb
top-grt: $(TOP)/grt_hold.odb
top-route-start: $(TOP)/route_start.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-gds: $(TOP)/final.gds

clean-flow:
	rm -rf $(BUILD)/soa_lane $(BUILD)/icterine_soa

FORCE:

# continuous integration
# Each sign-off run gets its own folder, because a run empties its folder first.
SIGNOFF_OUT := build/signoff
.PHONY: ci ci-model ci-function ci-fourstate ci-flow ci-early floorplan-report-bad

ci: ci-model ci-function ci-fourstate ci-flow ci-early

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/soa_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_lane_function
	signoff run signoff/icterine_soa.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-fourstate:
	tests/fourstate/run.sh

ci-flow: lane-place lane-check lane-check-bad floorplan-report-bad

# The placed lane with every logic cell swapped to SLVT, on which the SLVT check must fail.
floorplan-report-bad: $(LANE)/place.odb
	@mkdir -p $(CHECKS)
	cd $(PROJECT_ROOT) && DESIGN=$(LANE)/place.odb OUT=$(CHECKS)/all_slvt.odb $(OPENROAD) tests/cases/all_slvt.tcl > $(CHECKS)/all_slvt.log 2>&1
	! DESIGN=$(CHECKS)/all_slvt.odb $(OPENROAD) scripts/floorplan_report.tcl > $(CHECKS)/bad_slvt.rpt 2>&1
	grep -E '^FAIL SLVT' $(CHECKS)/bad_slvt.rpt

ci-early: lane-place top-synth
	$(MAKE) lane-views VIEW_STAGE=place
	signoff run signoff/soa_lane.toml --early $(LANE)/place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_lane_early
	signoff run signoff/icterine_soa.toml --early $(TOP)/synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

# full sign-off, outside CI
# Every level is built to GDS from the committed files, then signed off, the lane first because the top's
# levels check reads the lane's run. The lane's run goes side by side with the top's build, which waits
# for the routed lane's views anyway. The project's own checks follow. A failing step does not stop the
# others, and the target fails at the end if any did. Each run records its figures in runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top own-checks

signoff:
	@status=0; \
	$(MAKE) -k -j2 signoff-lane top-gds || { echo "make signoff: the lane's run or the top's build failed"; status=1; }; \
	for step in signoff-top own-checks; do \
	  $(MAKE) $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-lane: $(LANE)/final.gds $(LANE)/soa_lane.lef
	signoff run signoff/soa_lane.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/soa_lane

# scan shift through every chain of the routed netlists, and the same on a copy with two chains crossed
.PHONY: scan-sim scan-sim-bad
scan-sim: $(LANE)/final.gds $(TOP)/final.gds
	tests/scan/run.sh soa_lane
	tests/scan/run.sh icterine_soa

scan-sim-bad: $(LANE)/final.gds
	tests/scan/bad.sh

signoff-top: $(TOP)/final.gds
	signoff run signoff/icterine_soa.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/icterine_soa

# project checks
# Each check runs at both corners where it times, on the flow's final databases and on sign-off's netlists
# and parasitics. Its full output goes to build/checks and its summary lines to the terminal.
CHECKS := build/checks
STA = sta -no_splash -exit
SUMMARY = grep -E '^(FIGURE [a-z_]+_(ps|pct|um|total|srams) |PASS|FAIL|Error)'
.PHONY: own-checks own-checks-bad flat-timing clock-report floorplan-report floorplan-check hold-buffers

own-checks:
	@status=0; \
	for check in flat-timing clock-report floorplan-report floorplan-check hold-buffers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

flat-timing:
	@mkdir -p $(CHECKS); status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner TOP_NETLIST=$(SIGNOFF_OUT)/icterine_soa/layout/final.v \
	  LANE_NETLIST=$(SIGNOFF_OUT)/soa_lane/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/icterine_soa/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	  LANE_SPEF=$(SIGNOFF_OUT)/soa_lane/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$$corner.rpt 2>&1 || status=1; \
	  $(SUMMARY) $(CHECKS)/flat_timing_$$corner.rpt; \
	done; \
	exit $$status

# The top's run gives the arrival at the lane clock pins, which the lane's run adds to its own insertion.
clock-report:
	@mkdir -p $(CHECKS); status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner DESIGN=$(TOP)/final.odb LANE_LIB=$(LANE)/soa_lane_$$corner.lib \
	  SPEF=$(SIGNOFF_OUT)/icterine_soa/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	  $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_top_$$corner.rpt 2>&1 || status=1; \
	  $(SUMMARY) $(CHECKS)/clock_top_$$corner.rpt; \
	  pin=$$(sed -n "s/^FIGURE clock_$${corner}_lane_pin_max_ps //p" $(CHECKS)/clock_top_$$corner.rpt); \
	  CORNER=$$corner DESIGN=$(LANE)/final.odb LANE_PIN_PS=$${pin:?no lane clock pin arrival at the top} \
	  SPEF=$(SIGNOFF_OUT)/soa_lane/parasitics/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
	  $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_lane_$$corner.rpt 2>&1 || status=1; \
	  $(SUMMARY) $(CHECKS)/clock_lane_$$corner.rpt; \
	done; \
	exit $$status

# utilization and SLVT share on the final databases, after repair and the Vt rounds
floorplan-report:
	@mkdir -p $(CHECKS); status=0; \
	for design in $(LANE)/final.odb $(TOP)/final.odb; do \
	  report=$(CHECKS)/floorplan_$$(basename $$(dirname $$design))_$$(basename $$design .odb).rpt; \
	  DESIGN=$$design $(OPENROAD) scripts/floorplan_report.tcl > $$report 2>&1 || status=1; \
	  $(SUMMARY) $$report; \
	done; \
	exit $$status

# the top's placed and final databases held to the floorplan and scan targets
floorplan-check:
	@mkdir -p $(CHECKS); status=0; \
	for design in $(TOP)/place.odb $(TOP)/final.odb; do \
	  report=$(CHECKS)/check_floorplan_icterine_soa_$$(basename $$design .odb).rpt; \
	  LEVEL=icterine_soa DESIGN=$$design $(OPENROAD) scripts/check_floorplan.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(FAIL|check_floorplan)' $$report || { echo "floorplan-check: no verdict in $$report"; status=1; }; \
	done; \
	exit $$status

hold-buffers:
	@mkdir -p $(CHECKS)
	@DESIGN=$(TOP)/final.odb $(OPENROAD) scripts/hold_buffers.tcl > $(CHECKS)/hold_buffers.rpt 2>&1; \
	status=$$?; $(SUMMARY) $(CHECKS)/hold_buffers.rpt; exit $$status

# Each check must fail on a bad input: the top's synthesized netlist in place of the lane's, a lane
# without a clock tree, a lane moved 5 um east, and a top before hold repair.
own-checks-bad:
	@mkdir -p $(CHECKS)
	! CORNER=slow DEVELOPMENT=1 TOP_NETLIST=$(TOP)/synth.v LANE_NETLIST=$(TOP)/synth.v \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/bad_flat_timing.rpt 2>&1
	! CORNER=slow DESIGN=$(LANE)/place.odb $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/bad_clock.rpt 2>&1
	printf '%s\n' 'read_db $(TOP)/place.odb' 'set lane [[ord::get_db_block] findInst u_lane3]' \
	  '$$lane setPlacementStatus PLACED' \
	  '$$lane setLocation [expr {[[$$lane getBBox] xMin] + 5000}] [[$$lane getBBox] yMin]' \
	  'write_db $(CHECKS)/wide_channel.odb' | $(OPENROAD) > $(CHECKS)/wide_channel.log 2>&1
	! DESIGN=$(CHECKS)/wide_channel.odb $(OPENROAD) scripts/floorplan_report.tcl > $(CHECKS)/bad_floorplan.rpt 2>&1
	! DESIGN=$(TOP)/place.odb $(OPENROAD) scripts/hold_buffers.tcl > $(CHECKS)/bad_hold_buffers.rpt 2>&1
	@tail -qn 1 $(CHECKS)/bad_flat_timing.rpt $(CHECKS)/bad_clock.rpt $(CHECKS)/bad_floorplan.rpt $(CHECKS)/bad_hold_buffers.rpt

# divider phase on the routed netlists, in a gate-level simulation of the top with its eight lanes
# The check reads the netlists as the build folder holds them and builds nothing.
.PHONY: divider-phase divider-phase-bad
divider-phase:
	tests/gatesim/divider_phase.sh $(CHECKS)/divider_phase.log $(TOP)/final.v $(LANE)/final.v

# Lane 5 takes a copy of the lane whose restart register reads the div_start pin instead of its own
# restart stage, so that it restarts one edge early and stays out of phase. The target passes only when
# every lane 5 line fails, off the top and off the bench, and every other line passes.
divider-phase-bad:
	@mkdir -p $(CHECKS)
	sed -e 's/^module soa_lane (/module soa_lane_early (/' \
	  -e '/^ [A-Za-z0-9_]* \\u_div\/restart\$$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(div_start)/' \
	  $(LANE)/final.v > $(CHECKS)/soa_lane_early.v
	sed 's/^ soa_lane u_lane5 (/ soa_lane_early u_lane5 (/' $(TOP)/final.v > $(CHECKS)/icterine_soa_lane5_early.v
	@test $$(diff $(LANE)/final.v $(CHECKS)/soa_lane_early.v | grep -c '^>') -eq 2
	@test $$(diff $(TOP)/final.v $(CHECKS)/icterine_soa_lane5_early.v | grep -c '^>') -eq 1
	! tests/gatesim/divider_phase.sh $(CHECKS)/divider_phase_bad.log $(CHECKS)/icterine_soa_lane5_early.v \
	  $(LANE)/final.v $(CHECKS)/soa_lane_early.v
	@grep -q '^FAIL divider phase: [0-9]* failing lines' $(CHECKS)/divider_phase_bad.log
	@! grep '^pulse .* u_lane5 ' $(CHECKS)/divider_phase_bad.log | grep -v 'off top [1-9].*off bench [1-9].*FAIL$$'
	@! grep '^pulse ' $(CHECKS)/divider_phase_bad.log | grep -v ' u_lane5 ' | grep -v ' ok$$'
	@echo "divider-phase-bad: lane 5 restarting one edge early was caught"

include flow/handoff.mk
