include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
STAGE := scripts/run_stage.sh

PLATFORM := build/platform
LANE := build/zdec_lane
TOP := build/zdec

# The package goes first. Every other module is read, and synthesis keeps
# only those below the top it is given.
RTL ?= rtl/zdec_pkg.sv $(sort $(filter-out rtl/zdec_pkg.sv,$(wildcard rtl/*.sv)))
PLATFORM_LISTS := $(PLATFORM)/cells_SS.list $(PLATFORM)/cells_FF.list $(PLATFORM)/macro_lib.list
COMMON := flow/common/setup.tcl
LANE_SDC := constraints/zdec_lane_func.sdc constraints/zdec_lane_shift.sdc \
	constraints/zdec_lane_memories.sdc constraints/zdec_derates.sdc
TOP_SDC := constraints/zdec_func.sdc constraints/zdec_shift.sdc constraints/zdec_derates.sdc

.PHONY: platform synth-lane synth-top place-lane place-top check-floorplan eq-lane ci-flow \
	floorplan-lane pdn-lane global-place-lane check-lane-stage views-lane \
	floorplan-top pdn-top global-place-top test-no-256x128 test-floorplan

# TECHNOLOGY
platform:
	@mkdir -p $(PLATFORM)
	$(STAGE) $(PLATFORM)/platform scripts/make_platform.tcl -- \
		tclsh scripts/make_platform.tcl $(KIT_DIR) $(PLATFORM)

# SYNTHESIS
synth-lane: platform
	$(STAGE) $(LANE)/1_synth $(RTL) $(LANE_SDC) tools/synth.tcl $(PLATFORM_LISTS) -- \
		$(call synthesize,zdec_lane,constraints/zdec_lane_func.sdc,$(LANE)/1_synth,$(RTL))
	scripts/check_no_256x128.sh $(LANE)/1_synth/zdec_lane.v

synth-top: platform
	$(STAGE) $(TOP)/1_synth $(RTL) $(TOP_SDC) tools/synth.tcl $(PLATFORM_LISTS) -- \
		$(call synthesize,zdec,constraints/zdec_func.sdc,$(TOP)/1_synth,$(RTL),zdec_lane)
	scripts/check_no_256x128.sh $(TOP)/1_synth/zdec.v

# LANE LAYOUT
floorplan-lane: synth-lane
	$(STAGE) $(LANE)/2_floorplan $(LANE)/1_synth/zdec_lane.v flow/lane/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/lane/floorplan.tcl $(LANE_SDC) -- $(PNR) flow/lane/floorplan.tcl

pdn-lane: floorplan-lane
	$(STAGE) $(LANE)/3_pdn $(LANE)/2_floorplan.odb flow/lane/setup.tcl $(COMMON) flow/lane/pdn.tcl -- \
		$(PNR) flow/lane/pdn.tcl

global-place-lane: pdn-lane
	$(STAGE) $(LANE)/4_global_place $(LANE)/3_pdn.odb flow/lane/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/lane/global_place.tcl -- $(PNR) flow/lane/global_place.tcl

place-lane: global-place-lane
	$(STAGE) $(LANE)/5_detail_place $(LANE)/4_global_place.odb flow/lane/setup.tcl $(COMMON) \
		flow/lane/detail_place.tcl -- $(PNR) flow/lane/detail_place.tcl
	@cat $(LANE)/reports/5_detail_place.txt

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
check-lane-stage: global-place-lane
	SETTINGS=flow/lane/setup.tcl STAGE_DB=$(LANE)/4_global_place.odb $(PNR) flow/common/check_stage.tcl

# Abstract and timing views of the placed lane, for the top.
views-lane: place-lane
	$(STAGE) $(LANE)/6_views_ss $(LANE)/5_detail_place.odb flow/lane/setup.tcl $(COMMON) \
		flow/lane/views.tcl $(LANE_SDC) -- env VIEW_CORNER=ss $(PNR) flow/lane/views.tcl
	$(STAGE) $(LANE)/6_views_tt $(LANE)/5_detail_place.odb flow/lane/setup.tcl $(COMMON) \
		flow/lane/views.tcl $(LANE_SDC) -- env VIEW_CORNER=tt $(PNR) flow/lane/views.tcl
	$(STAGE) $(LANE)/6_views_ff $(LANE)/5_detail_place.odb flow/lane/setup.tcl $(COMMON) \
		flow/lane/views.tcl $(LANE_SDC) -- env VIEW_CORNER=ff $(PNR) flow/lane/views.tcl

# TOP LAYOUT
floorplan-top: synth-top views-lane
	$(STAGE) $(TOP)/2_floorplan $(TOP)/1_synth/zdec.v $(LANE)/zdec_lane.lef flow/top/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/top/floorplan.tcl $(TOP_SDC) -- $(PNR) flow/top/floorplan.tcl

pdn-top: floorplan-top
	$(STAGE) $(TOP)/3_pdn $(TOP)/2_floorplan.odb flow/top/setup.tcl $(COMMON) flow/top/pdn.tcl -- \
		$(PNR) flow/top/pdn.tcl

global-place-top: pdn-top
	$(STAGE) $(TOP)/4_global_place $(TOP)/3_pdn.odb flow/top/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/top/global_place.tcl -- $(PNR) flow/top/global_place.tcl

place-top: global-place-top
	$(STAGE) $(TOP)/5_detail_place $(TOP)/4_global_place.odb flow/top/setup.tcl $(COMMON) \
		flow/top/detail_place.tcl -- $(PNR) flow/top/detail_place.tcl
	@cat $(TOP)/reports/5_detail_place.txt

# FLOORPLAN CHECK
# Holds the latest lane database to the floorplan rules. The top is checked
# too once it has been placed.
LANE_LAST_DEF = $(lastword $(wildcard $(LANE)/4_global_place.def $(LANE)/5_detail_place.def))
TOP_LAST_DEF = $(lastword $(wildcard $(TOP)/4_global_place.def $(TOP)/5_detail_place.def))
check-floorplan:
	python3 scripts/check_floorplan.py --level lane --settings flow/lane/setup.tcl \
		--lef-list $(PLATFORM)/tech_lef.list --lef-list $(PLATFORM)/cell_lef.list \
		--lef-list $(PLATFORM)/macro_lef.list --def $(or $(LANE_LAST_DEF),$(LANE)/4_global_place.def) \
		$(if $(findstring 4_global_place,$(LANE_LAST_DEF)),--global-placement)
	$(if $(TOP_LAST_DEF),python3 scripts/check_floorplan.py --level top --settings flow/top/setup.tcl \
		--lef-list $(PLATFORM)/tech_lef.list --lef-list $(PLATFORM)/cell_lef.list \
		--lef $(LANE)/zdec_lane.lef --def $(TOP_LAST_DEF))

# EQUIVALENCE
# The last lane database against the RTL.
LANE_EQ := $(LANE)/eq
eq-lane: platform
	@test -n "$(LANE_LAST_DEF)" || { echo "eq-lane: no placed lane database" >&2; exit 1; }
	rm -rf $(LANE_EQ)
	mkdir -p $(LANE_EQ)/in
	STAGE_DB=$(LANE_LAST_DEF:.def=.odb) NETLIST=$(LANE_EQ)/in/netlist.v $(PNR) flow/common/write_netlist.tcl
	$(call equivalence_reference,zdec_lane,$(LANE_EQ),$(RTL))
	cp -r $(LANE)/1_synth/stages $(LANE_EQ)/in/stages
	$(call equivalence_job,zdec_lane,'clk',$(LANE_EQ))
	$(call equivalence_run,$(LANE_EQ))

# TESTS
test-no-256x128:
	tests/test_no_256x128.sh

test-floorplan: platform
	tests/test_floorplan.sh

# CI
# The lane through global placement with its checks, then equivalence, then
# the floorplan rules.
ci-flow: test-no-256x128 check-lane-stage
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eq-lane LANE_LAST_DEF=$(LANE)/4_global_place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan LANE_LAST_DEF=$(LANE)/4_global_place.def TOP_LAST_DEF=
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-floorplan
