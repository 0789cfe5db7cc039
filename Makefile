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

$(LANE)/synth.stamp: STAMP_VARS = $(RTL_DIR) $(DONT_USE)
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

define openroad_stage
	cd $(PROJECT_ROOT) && LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) \
	/usr/bin/time -f "$(2) %e s" -o $(BUILD)/$(1)/$(2).time \
	$(OPENROAD) -log $(BUILD)/$(1)/$(2).log flow/$(3)
	! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(BUILD)/$(1)/$(2).log
	klayout -zz -rd def_file=$(BUILD)/$(1)/$(2).def -rd png=$(BUILD)/$(1)/$(2).png \
	-rd lefs=$(call picture_lefs,$(1)) -r flow/picture.py
endef

$(LANE)/floorplan.stamp: $(LANE)/synth.v flow/soa_lane/floorplan.tcl flow/scan.tcl constraints/soa_lane.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call openroad_stage,soa_lane,floorplan,soa_lane/floorplan.tcl)
lane-floorplan: $(LANE)/floorplan.odb

$(LANE)/pdn.stamp: $(LANE)/floorplan.odb flow/soa_lane/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/pdn.odb: $(LANE)/pdn.stamp
	$(call openroad_stage,soa_lane,pdn,soa_lane/pdn.tcl)
lane-pdn: $(LANE)/pdn.odb

$(LANE)/place.stamp: $(LANE)/pdn.odb flow/place.tcl flow/scan.tcl constraints/soa_lane.func.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/place.odb: $(LANE)/place.stamp
	$(call openroad_stage,soa_lane,place,place.tcl)
lane-place: $(LANE)/place.odb

# lane views for the top, one session a corner
$(LANE)/views.stamp: $(LANE)/place.odb flow/views.tcl constraints/soa_lane.view.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(LANE)/soa_lane.lef: $(LANE)/views.stamp
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && LEVEL=soa_lane CORNER=$$corner BUILD_DIR=$(LANE) \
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

$(TOP)/synth.stamp: STAMP_VARS = $(RTL_DIR) $(DONT_USE)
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

clean-flow:
	rm -rf $(BUILD)/soa_lane $(BUILD)/icterine_soa

FORCE:

# continuous integration
# Each sign-off run gets its own folder, because a run empties its folder first.
SIGNOFF_OUT := build/signoff
.PHONY: ci ci-model ci-function ci-fourstate ci-flow ci-early

ci: ci-model ci-function ci-fourstate ci-flow ci-early

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/soa_lane.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_lane_function
	signoff run signoff/icterine_soa.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-fourstate:
	tests/fourstate/run.sh

ci-flow: lane-place lane-check lane-check-bad

ci-early: lane-place lane-views top-synth
	signoff run signoff/soa_lane.toml --early $(LANE)/place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_lane_early
	signoff run signoff/icterine_soa.toml --early $(TOP)/synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early
