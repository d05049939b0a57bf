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

.PHONY: platform synth-lane synth-top synth-unit place-lane place-top check-floorplan eq-lane eq-lane-bad ci-flow \
	floorplan-lane pdn-lane global-place-lane check-lane-stage views-lane \
	floorplan-top pdn-top global-place-top test-no-256x128 test-floorplan \
	cts-lane global-route-lane route-lane gds-lane cts-top global-route-top route-top \
	views-top gds-top layout handoff handoff-reports check-pin-table pin-table test-pin-table \
	test-handoff-manifest images check-slvt flat-timing scan-shift reset-xcheck \
	test-slvt test-flat-timing test-scan-shift test-reset-xcheck test-checks eq-lane-final bump-sources check-bump-sources

# Threads for each layout step. The count is fixed rather than taken from
# the machine, so that runs repeat.
export THREADS ?= 8
export PNR_HOOKS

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

# One unit alone at the SS corner, for its worst path before it goes into
# the lane (make synth-unit UNIT=zdec_exec).
UNIT ?= zdec_exec
UNIT_BUILD := build/unit/$(UNIT)

synth-unit: platform
	$(STAGE) $(UNIT_BUILD)/1_synth $(RTL) constraints/zdec_unit.sdc constraints/zdec_derates.sdc tools/synth.tcl \
		$(PLATFORM_LISTS) -- $(call synthesize,$(UNIT),constraints/zdec_unit.sdc,$(UNIT_BUILD)/1_synth,$(RTL))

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

# ROUTING STAGES
# The stages after placement are shared by both levels, which differ only in
# their settings.
# $(call route_stage,BUILD,STAGE,INPUTS,LEVEL,SCRIPT,SDC_FILES[,ENVIRONMENT])
route_stage = $(STAGE) $(1)/$(2) $(3) flow/$(4)/setup.tcl $(COMMON) flow/common/$(5).tcl $(6) -- \
	env SETTINGS=flow/$(4)/setup.tcl $(7) $(PNR) flow/common/$(5).tcl

cts-lane: place-lane
	$(call route_stage,$(LANE),6_cts,$(LANE)/5_detail_place.odb flow/common/clock.tcl $(PNR_HOOKS),lane,cts,$(LANE_SDC))

# The global route is judged before detailed routing starts: overflow in
# reports/7_congestion.rpt and the log, and timing in reports/7_global_route.txt.
global-route-lane: cts-lane
	$(call route_stage,$(LANE),7_global_route,$(LANE)/6_cts.odb,lane,global_route,$(LANE_SDC))
	@cat $(LANE)/reports/7_global_route.txt

# The lane's ECO stage takes out supply vias that land too close to the
# memories' pins (flow/lane/eco.tcl), and the final stage starts from it.
route-lane: global-route-lane
	$(call route_stage,$(LANE),8_detail_route,$(LANE)/7_global_route.odb $(PNR_HOOKS),lane,detail_route,$(LANE_SDC))
	$(STAGE) $(LANE)/8_eco $(LANE)/8_detail_route.odb flow/lane/setup.tcl $(COMMON) flow/lane/eco.tcl $(LANE_SDC) -- \
		$(PNR) flow/lane/eco.tcl
	$(call route_stage,$(LANE),9_final,$(LANE)/8_eco.odb,lane,finish,$(LANE_SDC),ROUTED_STAGE=8_eco)
	@cat $(LANE)/reports/9_final.txt

# Abstract and timing views of the routed lane, for the top. Each corner is
# written in a session of its own, so that no other corner's delays leak
# into it.
$(LANE)/views.sdc: $(LANE_SDC)
	@mkdir -p $(LANE)
	grep -v '^set_driving_cell' constraints/zdec_lane_func.sdc > $@

views-lane: route-lane $(LANE)/views.sdc
	$(call route_stage,$(LANE),10_views_ss,$(LANE)/9_final.odb $(LANE)/zdec_lane_ss.spef $(LANE)/views.sdc,lane,views,$(LANE_SDC),VIEW_CORNER=ss)
	$(call route_stage,$(LANE),10_views_tt,$(LANE)/9_final.odb $(LANE)/zdec_lane_tt.spef $(LANE)/views.sdc,lane,views,$(LANE_SDC),VIEW_CORNER=tt)
	$(call route_stage,$(LANE),10_views_ff,$(LANE)/9_final.odb $(LANE)/zdec_lane_ff.spef $(LANE)/views.sdc,lane,views,$(LANE_SDC),VIEW_CORNER=ff)

# GDS
# The final DEF and GDS of each level stand in BUILD/final, where sign-off
# reads them.
# $(call merge_gds,BUILD,LEVEL,EXTRA_LEF,EXTRA_GDS)
merge_gds = klayout -zz -r scripts/merge_gds.py -rd design=$(2) -rd def=$(1)/9_final.def \
	-rd lefs="$$(cat $(PLATFORM)/tech_lef.list $(PLATFORM)/cell_lef.list) $(PLATFORM)/lef/fakeram_256x64.lef \
	$(PLATFORM)/lef/fakeram7_256x32.lef $(3)" -rd gds="$$(ls $(PLATFORM)/gds/*.gds) $(4)" \
	-rd empty='fakeram*' -rd out=$(1)/final/$(2).gds

gds-lane: route-lane
	$(STAGE) $(LANE)/11_gds $(LANE)/9_final.def scripts/merge_gds.py -- $(call merge_gds,$(LANE),zdec_lane)

# TOP LAYOUT
# The lane's abstract and its timing views are inputs of every top stage,
# so a new lane view redoes the top.
LANE_VIEWS := $(LANE)/zdec_lane.lef $(LANE)/zdec_lane_ss.lib $(LANE)/zdec_lane_tt.lib $(LANE)/zdec_lane_ff.lib
floorplan-top: synth-top views-lane
	$(STAGE) $(TOP)/2_floorplan $(TOP)/1_synth/zdec.v $(LANE_VIEWS) flow/top/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/top/floorplan.tcl $(TOP_SDC) -- $(PNR) flow/top/floorplan.tcl

pdn-top: floorplan-top
	$(STAGE) $(TOP)/3_pdn $(TOP)/2_floorplan.odb $(LANE_VIEWS) flow/top/setup.tcl $(COMMON) flow/top/pdn.tcl \
		flow/top/via_stacks.tcl -- \
		$(PNR) flow/top/pdn.tcl

global-place-top: pdn-top
	$(STAGE) $(TOP)/4_global_place $(TOP)/3_pdn.odb $(LANE_VIEWS) flow/top/setup.tcl $(COMMON) \
		flow/common/scan.tcl flow/top/global_place.tcl -- $(PNR) flow/top/global_place.tcl

place-top: global-place-top
	$(STAGE) $(TOP)/5_detail_place $(TOP)/4_global_place.odb $(LANE_VIEWS) flow/top/setup.tcl $(COMMON) \
		flow/top/detail_place.tcl -- $(PNR) flow/top/detail_place.tcl
	@cat $(TOP)/reports/5_detail_place.txt

cts-top: place-top
	$(call route_stage,$(TOP),6_cts,$(TOP)/5_detail_place.odb $(LANE_VIEWS) flow/common/clock.tcl $(PNR_HOOKS),top,cts,$(TOP_SDC))

global-route-top: cts-top
	$(call route_stage,$(TOP),7_global_route,$(TOP)/6_cts.odb $(LANE_VIEWS),top,global_route,$(TOP_SDC))
	@cat $(TOP)/reports/7_global_route.txt

route-top: global-route-top
	$(call route_stage,$(TOP),8_detail_route,$(TOP)/7_global_route.odb $(LANE_VIEWS) $(PNR_HOOKS),top,detail_route,$(TOP_SDC))
	$(call route_stage,$(TOP),9_final,$(TOP)/8_detail_route.odb $(LANE_VIEWS),top,finish,$(TOP_SDC))
	@cat $(TOP)/reports/9_final.txt

$(TOP)/views.sdc: $(TOP_SDC)
	@mkdir -p $(TOP)
	grep -v '^set_driving_cell' constraints/zdec_func.sdc > $@

views-top: route-top $(TOP)/views.sdc
	$(call route_stage,$(TOP),10_views_ss,$(TOP)/9_final.odb $(TOP)/zdec_ss.spef $(TOP)/views.sdc,top,views,$(TOP_SDC),VIEW_CORNER=ss)
	$(call route_stage,$(TOP),10_views_tt,$(TOP)/9_final.odb $(TOP)/zdec_tt.spef $(TOP)/views.sdc,top,views,$(TOP_SDC),VIEW_CORNER=tt)
	$(call route_stage,$(TOP),10_views_ff,$(TOP)/9_final.odb $(TOP)/zdec_ff.spef $(TOP)/views.sdc,top,views,$(TOP_SDC),VIEW_CORNER=ff)

# The lanes' GDS is merged in by cell name, over their abstract.
gds-top: route-top gds-lane
	$(STAGE) $(TOP)/11_gds $(TOP)/9_final.def $(LANE)/final/zdec_lane.gds scripts/merge_gds.py -- \
		$(call merge_gds,$(TOP),zdec,$(LANE)/zdec_lane.lef,$(LANE)/final/zdec_lane.gds)

layout: gds-lane gds-top

# HAND-OFF
# The views of both levels for chip integration, with the verdicts of the
# sign-off runs named by SIGNOFF_LANE and SIGNOFF_TOP.
HANDOFF := build/handoff
SIGNOFF_LANE ?= build/signoff/zdec_lane
SIGNOFF_TOP ?= build/signoff/zdec

# $(call handoff_views,BUILD,LEVEL)
handoff_views = $(1)/final/$(2).gds $(1)/final/$(2).def $(1)/$(2).lef $(1)/$(2)_ss.lib $(1)/$(2)_tt.lib $(1)/$(2)_ff.lib \
	$(1)/$(2).v $(1)/$(2)_ss.spef $(1)/$(2)_tt.spef $(1)/$(2)_ff.spef $(1)/scan_chains.tsv $(1)/$(2)_pins.tsv

# Largest distance in um of a pin from its place at its row's pitch in the
# pin tables. The top's is one M4 or M5 track. The lane's pins step around
# the tracks under its M5 supply straps, so its rows allow more.
PIN_TOLERANCE_TOP := 0.048
PIN_TOLERANCE_LANE := 0.5
PIN_LEVELS = --level zdec_lane $(LANE)/zdec_lane_pins.tsv $(PIN_TOLERANCE_LANE) \
	--level zdec $(TOP)/zdec_pins.tsv $(PIN_TOLERANCE_TOP)

$(LANE)/zdec_lane_pins.tsv: $(LANE)/final/zdec_lane.def scripts/pin_order.py
	scripts/pin_order.py $< -o $@

$(TOP)/zdec_pins.tsv: $(TOP)/final/zdec.def scripts/pin_order.py
	scripts/pin_order.py $< -o $@

PIN_DOC ?= doc/interface.rst
check-pin-table: $(LANE)/zdec_lane_pins.tsv $(TOP)/zdec_pins.tsv
	scripts/check_pin_table.py $(PIN_DOC) $(PIN_LEVELS)

# Prints the tables of doc/interface.rst, section Pin order, after a new
# layout.
pin-table:
	scripts/pin_order.py $(TOP)/final/zdec.def --table zdec --tolerance $(PIN_TOLERANCE_TOP)
	@echo
	scripts/pin_order.py $(LANE)/final/zdec_lane.def --table zdec_lane --tolerance $(PIN_TOLERANCE_LANE)

# Fails before the layout is brought up to date, so that no hand-off goes
# without its verdicts.
handoff-reports:
	@for report in $(SIGNOFF_LANE)/report.json $(SIGNOFF_TOP)/report.json; do \
		test -f $$report || { echo "handoff: no sign-off report $$report (make signoff, or set SIGNOFF_LANE and SIGNOFF_TOP)" >&2; exit 1; }; \
	done

handoff: handoff-reports layout views-lane views-top
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-pin-table
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/zdec_lane $(HANDOFF)/zdec
	cp $(call handoff_views,$(LANE),zdec_lane) $(LANE_SDC) $(HANDOFF)/zdec_lane/
	cp $(call handoff_views,$(TOP),zdec) $(TOP_SDC) $(HANDOFF)/zdec/
	python3 scripts/handoff_manifest.py $(HANDOFF) --signoff zdec_lane $(SIGNOFF_LANE)/report.json \
		--signoff zdec $(SIGNOFF_TOP)/report.json --version-command $(TOOL_VERSION_COMMANDS) "klayout -v"
	@head -n 30 $(HANDOFF)/MANIFEST.txt

# PICTURES
# Small pictures of both final layouts for the documents. They are drawn by
# OpenROAD's viewer without a display, which the router cannot do.
LAYOUT_LEFS = $$(cat $(PLATFORM)/tech_lef.list $(PLATFORM)/cell_lef.list) $(PLATFORM)/lef/fakeram_256x64.lef \
	$(PLATFORM)/lef/fakeram7_256x32.lef
images: route-lane route-top
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEFS="$(LAYOUT_LEFS)" DEF=$(LANE)/9_final.def IMAGE=doc/images/zdec_lane.png \
		WIDTH=600 HIDE=M5 openroad -no_init -exit scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(LAYOUT_LEFS) $(LANE)/zdec_lane.lef" DEF=$(TOP)/9_final.def \
		IMAGE=doc/images/zdec.png WIDTH=800 HIDE="M8 M9" openroad -no_init -exit scripts/layout_image.tcl

# OWN SIGN-OFF CHECKS
check-slvt: route-lane route-top
	scripts/check_slvt.py $(LANE)/9_final.def
	scripts/check_slvt.py $(TOP)/9_final.def

# Flat timing of the top with the six lanes from their own netlist and SPEF,
# at SS and FF in both modes. Each run is a session of its own. The router
# times it by default. OpenSTA runs the same script (FLAT_TIMER="sta
# -no_splash -exit"), but took over 4.8 GB while it read the SDC.
# The memories have a typical view only, so the lane's derate for them is
# read with the top's constraints.
FLAT := build/flat_timing
FLAT_TIMER ?= $(PNR)
LANE_FLAT = LIBS=$(FLAT)/libs_$(2).list TOP=zdec NETLISTS="$(LANE)/zdec_lane.v $(TOP)/zdec.v" \
	SPEF=$(TOP)/zdec_$(2).spef BLOCK=zdec_lane BLOCK_SPEF=$(LANE)/zdec_lane_$(2).spef
flat_timing = env MODE=$(1) CORNER=$(2) $(LANE_FLAT) MACROS="fakeram_256x64 fakeram7_256x32" \
	SDC="$(3) constraints/zdec_lane_memories.sdc" \
	REPORT=$(FLAT)/$(1)_$(2).txt $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1

flat-timing: route-lane route-top
	@mkdir -p $(FLAT)
	cat $(PLATFORM)/cells_SS.list > $(FLAT)/libs_ss.list
	cat $(PLATFORM)/cells_FF.list > $(FLAT)/libs_ff.list
	for corner in ss ff; do \
		echo $(PLATFORM)/lib/fakeram_256x64.lib >> $(FLAT)/libs_$$corner.list; \
		echo $(PLATFORM)/lib/fakeram7_256x32.lib >> $(FLAT)/libs_$$corner.list; \
	done
	rm -f $(FLAT)/*.txt
	status=0; \
	$(call flat_timing,func,ss,constraints/zdec_func.sdc) || status=1; \
	$(call flat_timing,func,ff,constraints/zdec_func.sdc) || status=1; \
	$(call flat_timing,shift,ss,constraints/zdec_shift.sdc) || status=1; \
	$(call flat_timing,shift,ff,constraints/zdec_shift.sdc) || status=1; \
	cat $(FLAT)/*.txt; \
	exit $$status

# Gate-level simulations of the final netlists. The kit's combinational
# models are copied for every threshold and the registers get models of
# their own.
SIM_MODELS := build/sim/cells.v
$(SIM_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(KIT_DIR)/verilog/stdcell $@

NETLIST_SOURCES = $(SIM_MODELS) tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
	$(LANE)/zdec_lane.v $(TOP)/zdec.v
SCAN := build/scan_shift
SCAN_TABLES = --lane-table $(LANE)/scan_chains.tsv --top-table $(TOP)/scan_chains.tsv

# Every one of the 28 chains of the top, through the lanes, in shift mode.
scan-shift: route-lane route-top $(SIM_MODELS)
	python3 scripts/scan_shift.py prepare $(SCAN_TABLES) --work $(SCAN) $(addprefix --source ,$(NETLIST_SOURCES))
	$(call simulate_netlist,$(SCAN)/files.f,scan_shift_tb) > $(SCAN)/simulation.log 2>&1 || \
		{ tail -20 $(SCAN)/simulation.log; exit 1; }
	python3 scripts/scan_shift.py check $(SCAN_TABLES) --work $(SCAN)

# No control output of the top is unknown once both resets have been held.
XCHECK := build/reset_xcheck
reset-xcheck: route-lane route-top $(SIM_MODELS)
	@mkdir -p $(XCHECK)
	printf '%s\n' $(NETLIST_SOURCES) scripts/sim/reset_xcheck_tb.sv > $(XCHECK)/files.f
	$(call simulate_netlist,$(XCHECK)/files.f,reset_xcheck_tb) > $(XCHECK)/simulation.log 2>&1; \
		status=$$?; tail -12 $(XCHECK)/simulation.log; exit $$status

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

# The same job on a copy of the placed netlist with one gate in the input of
# a register turned into its complement, which must be found unequal.
LANE_EQ_BAD := $(LANE)/eq_bad
eq-lane-bad: eq-lane
	rm -rf $(LANE_EQ_BAD)
	mkdir -p $(LANE_EQ_BAD)/in
	cp -r $(LANE_EQ)/in/reference.v $(LANE_EQ)/in/reference.v.boxes $(LANE_EQ)/in/stages $(LANE_EQ_BAD)/in/
	cp $(LANE_EQ)/job.yaml $(LANE_EQ_BAD)/
	scripts/break_netlist.py $(LANE_EQ)/in/netlist.v $(LANE_EQ_BAD)/in/netlist.v \
		--register u_block_buffer.out_valid --lib-list $(PLATFORM)/cells_SS.list
	$(call equivalence_run_unequal,$(LANE_EQ_BAD))

# The routed lane against the RTL.
eq-lane-final: route-lane
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eq-lane LANE_LAST_DEF=$(LANE)/9_final.def

# TESTS
test-no-256x128:
	tests/test_no_256x128.sh

test-floorplan: platform
	tests/test_floorplan.sh

test-slvt:
	tests/test_slvt.sh

test-flat-timing: platform
	env TIMER="$(FLAT_TIMER)" tests/test_flat_timing.sh

# These two run on the final netlists of both levels, and fail without them.
test-scan-shift: $(SIM_MODELS)
	env SIMULATE_NETLIST="$(SIMULATE_NETLIST)" tests/test_scan_shift.sh

test-reset-xcheck: $(SIM_MODELS)
	env SIMULATE_NETLIST="$(SIMULATE_NETLIST)" tests/test_reset_xcheck.sh

test-checks: test-slvt test-flat-timing test-scan-shift test-reset-xcheck

# These two need no layout. The pin check runs on a small DEF and on wrong
# copies of its table.
test-pin-table:
	tests/test_pin_table.sh

test-handoff-manifest:
	tests/test_handoff_manifest.sh

# CI
# The lane through global placement with its checks, then the floorplan
# rules, and the tests of the SLVT, flat-timing, pin-table and manifest
# scripts. CI then runs the equivalence of the placed lane (eq-lane) and
# its bad case (eq-lane-bad) on that database.
ci-flow: test-no-256x128 test-slvt test-flat-timing test-pin-table test-handoff-manifest check-lane-stage
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan LANE_LAST_DEF=$(LANE)/4_global_place.def TOP_LAST_DEF=
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-floorplan

# SUPPLY FEED
# Sign-off feeds the top at the chip's bumps. The points follow the final
# DEF's M9 straps; bump-sources writes them and check-bump-sources fails
# when the committed list no longer matches the layout.
bump-sources: route-top
	python3 scripts/bump_sources.py $(TOP)/final/zdec.def signoff/zdec_bumps.toml

check-bump-sources: route-top
	python3 scripts/bump_sources.py $(TOP)/final/zdec.def signoff/zdec_bumps.toml --check
