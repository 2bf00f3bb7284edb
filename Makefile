include tools/tools.mk

TOP := prach_fde
NUM_BFLY ?= 1
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml
# The layout is built to the 1.1 GHz grade's functional constraints.
FUNC_SDC ?= $(CURDIR)/constraints/func_1100.sdc
export FUNC_SDC
TEST_CHECKS ?= lock,design,bench,mutants,coverage

RTL_FILES := $(if $(wildcard design.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv)))

BUILD := $(CURDIR)/build/$(TOP)

.DELETE_ON_ERROR:
.PHONY: event-order picture transit-paths spare-report spare-report-bad occ-done-test handoff-views model-test model-bad scan-shift scan-shift-bad xcheck xcheck-bad vt-share-final vt-share-bad own-checks handoff synth sweep vt-share floorplan place placed cts route eco final yield-report yield-report-bad buffer-count unit-map unit-map-bad drawings memory-clocks read-paths clock-report clock-report-bad power-sources signoff early equiv equiv-placed check-floorplan check-floorplan-bad test clean

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(NUM_BFLY))
	$(PYTHON) scripts/cell_count.py $(NETLIST) | tee $(SYNTH_DIR)/cell_count.txt
	$(PYTHON) tools/synth_paths.py $(SYNTH_DIR)/endpoints.txt | tee $(SYNTH_DIR)/unit_paths.txt

# Cell counts for each number of butterflies.
sweep:
	for count in 1 2 3; do \
		mkdir -p build/synth/bfly$$count && \
		$(call synthesize,build/synth/bfly$$count,$$count) && \
		$(PYTHON) scripts/cell_count.py build/synth/bfly$$count/$(TOP).v > build/synth/bfly$$count/cell_count.txt || exit 1; \
	done
	grep -H "^total" build/synth/bfly*/cell_count.txt

vt-share: $(NETLIST)
	$(PYTHON) scripts/vt_share.py $(NETLIST)

# LAYOUT
FLOW_RESULTS := $(BUILD)/results/asap7/$(TOP)/base
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_SDC := $(FLOW_RESULTS)/1_2_yosys.sdc
# A stage whose scripts changed is redone from its start, since the flow itself only reads dates
FLOW := $(PYTHON) scripts/flow_stages.py $(FLOW_RESULTS) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(NETLIST) \
	-o $(FLOW_NETLIST) -o $(FLOW_SDC)

# The flow takes the netlist as it is. A new one makes every later stage stale.
$(FLOW_NETLIST): $(NETLIST) $(wildcard constraints/*.sdc)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(NETLIST) $(FLOW_NETLIST)
	cp $(FUNC_SDC) $(FLOW_SDC)

floorplan: $(FLOW_NETLIST)
	$(FLOW) floorplan

place: $(FLOW_NETLIST)
	$(FLOW) place

cts: $(FLOW_NETLIST)
	$(FLOW) cts

route: $(FLOW_NETLIST)
	$(FLOW) route

# The ECO's database stands in for the routed one, so the finishing stage takes it.
eco: route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

final: eco
	$(FLOW) finish
	mkdir -p $(BUILD)/final
	$(call export_layout,$(FLOW_RESULTS)/6_final.odb,$(BUILD)/final/$(TOP).def,$(BUILD)/final/$(TOP).v)
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final/$(TOP).gds

# LAYOUT REPORTS
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(BUILD)/final/$(TOP).gds

yield-report:
	$(PYTHON) scripts/yield_report.py $(FINAL_DEF)

# LAYOUT PICTURE
# The routed layout with its spare cells in red, drawn once as it is, once
# with the spares alone and once with no cell, so that the spares' own
# pixels can be told apart
PICTURE_DIR := $(BUILD)/picture
draw_layout = DEF_FILE=$(1) IMAGE_FILE=$(2) IMAGE_RESOLUTION=0.235 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

picture:
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/spare_picture.py only $(FINAL_DEF) $(PICTURE_DIR)/spares.def
	$(PYTHON) scripts/spare_picture.py only --empty $(FINAL_DEF) $(PICTURE_DIR)/empty.def
	$(call draw_layout,$(FINAL_DEF),$(PICTURE_DIR)/layout.png)
	$(call draw_layout,$(PICTURE_DIR)/spares.def,$(PICTURE_DIR)/spares.png)
	$(call draw_layout,$(PICTURE_DIR)/empty.def,$(PICTURE_DIR)/empty.png)
	$(PYTHON) scripts/spare_picture.py compose $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/spares.png $(PICTURE_DIR)/empty.png \
		$(PICTURE_DIR)/$(TOP)_routed.png

# SPARE CELLS
# Counts, reach and ties of the spare clusters on the final layout, against
# the places the flow gave them at insertion
SPARE_RECORD = $(FLOW_RESULTS)/spares_inserted.txt

spare-report:
	$(PYTHON) scripts/spare_report.py $(FINAL_DEF) --record $(SPARE_RECORD)

# Each bad layout must fail on its own fault: a missing cluster, a loaded
# spare output, and a spare flop taken off its tie, which the floorplan
# check must then count as an unstitched scan flop.
spare-report-bad: placed
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/cases/bad_spares.py $(PLACED_DEF) $(SPARE_RECORD) $(FAULT_DIR)
	$(PYTHON) scripts/spare_report.py $(FAULT_DIR)/spares_no_cluster.def --record $(SPARE_RECORD) \
		> $(FAULT_DIR)/spares_no_cluster.txt; test $$? -eq 1
	cat $(FAULT_DIR)/spares_no_cluster.txt
	grep -q '^FAIL  reach: worst ' $(FAULT_DIR)/spares_no_cluster.txt
	grep -q '^FAIL  spare placement: ' $(FAULT_DIR)/spares_no_cluster.txt
	grep -q '^      spare_c[0-9]*_[a-z0-9]* missing$$' $(FAULT_DIR)/spares_no_cluster.txt
	grep -q '^PASS  spare inputs: ' $(FAULT_DIR)/spares_no_cluster.txt
	grep -q '^PASS  spare outputs: ' $(FAULT_DIR)/spares_no_cluster.txt
	$(PYTHON) scripts/spare_report.py $(FAULT_DIR)/spares_loaded.def --record $(SPARE_RECORD) \
		> $(FAULT_DIR)/spares_loaded.txt; test $$? -eq 1
	cat $(FAULT_DIR)/spares_loaded.txt
	grep -q '^FAIL  spare outputs: .* 1 loaded$$' $(FAULT_DIR)/spares_loaded.txt
	grep -q '^      spare_c05_nand2 Y on ' $(FAULT_DIR)/spares_loaded.txt
	grep -q '^PASS  spare inputs: ' $(FAULT_DIR)/spares_loaded.txt
	grep -q '^PASS  spare placement: ' $(FAULT_DIR)/spares_loaded.txt
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) $(FAULT_DIR)/spares_untied_flop.def \
		> $(FAULT_DIR)/spares_untied_flop.txt; test $$? -eq 1
	grep '^FAIL' $(FAULT_DIR)/spares_untied_flop.txt
	grep -q '^FAIL  scan coverage: ' $(FAULT_DIR)/spares_untied_flop.txt
	grep -q '^FAIL  scan enable: .* (spare_c05_flop0)$$' $(FAULT_DIR)/spares_untied_flop.txt

buffer-count:
	$(PYTHON) scripts/buffer_count.py $(FINAL_DEF)

# Both clocks, in both modes, at both corners
CLOCK_REPORT_ARGS ?=
clock-report:
	$(PYTHON) scripts/clock_report.py $(FINAL_ODB) $(CLOCK_REPORT_ARGS)

power-sources:
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF)

# Bank read paths on the sign-off's layout and slow-corner parasitics. The
# sign-off's database is read by OpenROAD itself.
OPENROAD ?= openroad
READ_PATHS_DIR ?= build/signoff/$(TOP)
read-paths:
	READ_PATHS_ODB=$(READ_PATHS_DIR)/layout/final.odb READ_PATHS_SPEF=$(READ_PATHS_DIR)/parasitics/SS.spef \
		$(OPENROAD) -exit -no_splash scripts/read_paths.tcl

# Margin of the order in which OCC_DONE and BUSY reach pclk, a figure for the
# integration notes, on the final database with the flow's own extraction
event-order:
	for corner in slow fast; do \
		EVENT_CORNER=$$corner EVENT_LAYOUT=$(FINAL_ODB) PROJECT_DIR=$(CURDIR) \
		$(OPENROAD_EXE) -exit -no_splash scripts/event_order.tcl | grep '^event_order' || exit 1; \
	done

# Worst setup and hold of the transit bus's paths and the clock at its two
# stages, on the sign-off's layout and parasitics, one corner a session
transit-paths:
	for corner in SS FF; do \
		TRANSIT_CORNER=$$corner TRANSIT_ODB=$(READ_PATHS_DIR)/layout/final.odb \
		TRANSIT_SPEF=$(READ_PATHS_DIR)/parasitics/$$corner.spef \
		$(OPENROAD) -exit -no_splash scripts/transit_paths.tcl | grep '^transit_paths' || exit 1; \
	done

# Each memory's clock arrival against the registers that write it, on the
# sign-off's layout and parasitics. Every corner gets a session of its own,
# because a second corner loaded beside the first takes the first one's delays.
memory-clocks:
	for corner in SS FF; do \
		MEMORY_CLOCKS_CORNER=$$corner MEMORY_CLOCKS_ODB=$(READ_PATHS_DIR)/layout/final.odb \
		MEMORY_CLOCKS_SPEF=$(READ_PATHS_DIR)/parasitics/$$corner.spef MEMORY_CLOCKS_LIBERTY=$(READ_PATHS_DIR)/liberty \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/memory_clocks.tcl || exit 1; \
	done

# Where the placer put each unit, and the share of each unit in the region
# that the floorplan gives it
UNIT_MAP_DEF ?= $(FINAL_DEF)
UNIT_MAP_PLAN := $(FLOW_RESULTS)/floorplan_plan.tcl
unit-map:
	$(PYTHON) scripts/unit_map.py $(UNIT_MAP_DEF) --plan $(UNIT_MAP_PLAN)

# The check must pass the mixer drawn into its region and fail it 150 um east.
unit-map-bad: placed
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/cases/bad_unit_map.py $(PLACED_DEF) $(UNIT_MAP_PLAN) $(FAULT_DIR)/unit_map_inside.def \
		$(FAULT_DIR)/bad_unit_map.def
	$(PYTHON) scripts/unit_map.py $(FAULT_DIR)/unit_map_inside.def --plan $(UNIT_MAP_PLAN) --unit u_nco_mixer
	! $(PYTHON) scripts/unit_map.py $(FAULT_DIR)/bad_unit_map.def --plan $(UNIT_MAP_PLAN) --unit u_nco_mixer \
		> $(FAULT_DIR)/bad_unit_map.txt
	grep '^FAIL  u_nco_mixer in mixer' $(FAULT_DIR)/bad_unit_map.txt

# Drawing of the floorplan's regions, and of the units' cells on the final layout
drawings:
	$(PYTHON) scripts/floorplan_drawing.py $(FLOORPLAN_DEF) --plan $(UNIT_MAP_PLAN) --out doc/floorplan_regions.svg
	$(PYTHON) scripts/floorplan_drawing.py $(FINAL_DEF) --plan $(UNIT_MAP_PLAN) --cells --out doc/floorplan_units.svg

# Both reports must fail on a layout that breaks every rule. A crash exits
# non-zero as well, so the yield report's lines on the M3 trunk wire and the
# shorter M3 landing are checked too.
yield-report-bad:
	mkdir -p $(FAULT_DIR)
	! $(PYTHON) scripts/yield_report.py tests/cases/bad_yield.def > $(FAULT_DIR)/bad_yield.txt
	cat $(FAULT_DIR)/bad_yield.txt
	grep -q '^3 failed$$' $(FAULT_DIR)/bad_yield.txt
	grep -q 'clk_trunk wire on M3, 0.618 um' $(FAULT_DIR)/bad_yield.txt
	grep -q 'longest landing: 0.468 um wire on M3, net clk_trunk' $(FAULT_DIR)/bad_yield.txt
	grep -q 'no wire on M5 or M6: 1 of the nets above the leaves' $(FAULT_DIR)/bad_yield.txt
	grep -q 'clk_trunk wire on M3, 0.468 um, .* reaches no pin$$' $(FAULT_DIR)/bad_yield.txt
	$(PYTHON) scripts/yield_report.py tests/cases/bad_yield_no_trunk.def > $(FAULT_DIR)/bad_yield_no_trunk.txt; test $$? -eq 1
	cat $(FAULT_DIR)/bad_yield_no_trunk.txt
	grep -q '^FAIL  clock layers: .* 0 trunk wires or patches below M5, .* 0 unrouted$$' $(FAULT_DIR)/bad_yield_no_trunk.txt
	grep -q 'no wire on M5 or M6: 1 of the nets above the leaves' $(FAULT_DIR)/bad_yield_no_trunk.txt
	grep -q 'clk_gated has no trunk, 0.054 um of landings from ICGx1_ASAP7_75t_L GCLK to BUFx12_ASAP7_75t_L A$$' $(FAULT_DIR)/bad_yield_no_trunk.txt
	grep -q 'landings that reach no pin: 0 of 3$$' $(FAULT_DIR)/bad_yield_no_trunk.txt
	grep -q '^1 failed$$' $(FAULT_DIR)/bad_yield_no_trunk.txt
	$(PYTHON) scripts/yield_report.py tests/cases/bad_yield_stub.def > $(FAULT_DIR)/bad_yield_stub.txt; test $$? -eq 1
	cat $(FAULT_DIR)/bad_yield_stub.txt
	grep -q '^FAIL  clock layers: .* 0 trunk wires or patches below M5, .* 0 unrouted$$' $(FAULT_DIR)/bad_yield_stub.txt
	! grep -q 'no wire on M5 or M6' $(FAULT_DIR)/bad_yield_stub.txt
	grep -q 'landings that reach no pin: 1 of 4$$' $(FAULT_DIR)/bad_yield_stub.txt
	grep -q 'clk wire on M3, 0.318 um, from (7.991, 0.991) to (8.009, 1.309) reaches no pin$$' $(FAULT_DIR)/bad_yield_stub.txt
	grep -q '^1 failed$$' $(FAULT_DIR)/bad_yield_stub.txt

# The second layout has a short clk tree and a long pclk one, so it fails on pclk alone.
clock-report-bad:
	mkdir -p $(FAULT_DIR)
	! $(PYTHON) scripts/clock_report.py tests/cases/bad_clock.def --parasitics placement --sdc tests/cases/bad_clock.sdc --modes func --clocks clk
	! $(MAKE) clock-report FINAL_ODB=tests/cases/bad_pclk.def \
		CLOCK_REPORT_ARGS="--parasitics placement --sdc tests/cases/bad_pclk.sdc --modes func" > $(FAULT_DIR)/bad_pclk_clock.txt
	grep '^clock_report' $(FAULT_DIR)/bad_pclk_clock.txt
	grep -q '^clock_report clk func slow: .* PASS$$' $(FAULT_DIR)/bad_pclk_clock.txt
	grep -q '^clock_report pclk func slow: .* FAIL$$' $(FAULT_DIR)/bad_pclk_clock.txt
	grep -q '^2 failed$$' $(FAULT_DIR)/bad_pclk_clock.txt

# HAND-OFF VIEWS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# Views for both grades' functional constraints and for shift
HANDOFF_MODES := func func_1100 shift
HANDOFF_CORNERS := slow fast
STA ?= sta

.PHONY: pin-compare pin-compare-bad handoff-check handoff-check-bad handoff-check-lef handoff-check-lef-bad handoff-check-route \
	handoff-check-route-bad handoff-check-pins handoff-check-pins-bad handoff-check-sdc handoff-check-sdc-bad \
	handoff-check-model handoff-check-model-bad

# One session per mode and corner. The func sessions write the parasitics that
# the shift sessions read, so func comes first.
handoff: final
	$(MAKE) handoff-views

handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_ODB=$(FINAL_ODB) $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/handoff.tcl \
		> $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/abstract_tracks.py $(HANDOFF_WORK)/$(TOP)_abstract.lef --metal $(HANDOFF_WORK)/$(TOP)_metal.lef \
		--out $(HANDOFF_DIR)/$(TOP).lef
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp scripts/yield_rules.py flow/generated/yield_rules.tcl $(HANDOFF_DIR)/
	$(PYTHON) scripts/yield_report.py $(FINAL_DEF) > $(HANDOFF_DIR)/$(TOP)_yield.txt
	# The map is written whatever the report's own verdict, which make spare-report gives; it stops only if it can't run
	$(PYTHON) scripts/spare_report.py $(FINAL_DEF) --record $(SPARE_RECORD) --map $(HANDOFF_DIR)/$(TOP)_spares.txt \
		$(if $(SPARES_USED),--used $(SPARES_USED)) \
		> $(HANDOFF_WORK)/$(TOP)_spares_report.txt; status=$$?; \
		[ $$status -le 1 ] && [ -s $(HANDOFF_DIR)/$(TOP)_spares.txt ] || { cat $(HANDOFF_WORK)/$(TOP)_spares_report.txt; exit 1; }
	$(MAKE) handoff-check

# HAND-OFF CHECKS
# Each reads the written views only, and each must fail on its bad input.
handoff-check: handoff-check-lef handoff-check-route handoff-check-pins handoff-check-sdc handoff-check-model pin-compare

handoff-check-bad: handoff-check-lef-bad handoff-check-route-bad handoff-check-pins-bad handoff-check-sdc-bad \
	handoff-check-model-bad pin-compare-bad

handoff-check-lef:
	$(PYTHON) scripts/check_lef_tracks.py $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF)

# Each bad case must fail on the faults that it holds, not on a crash.
handoff-check-lef-bad:
	out=$$($(PYTHON) scripts/check_lef_tracks.py tests/cases/bad_abstract.lef --def tests/cases/bad_abstract.def); \
		status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  reserved tracks M6" \
		&& echo "$$out" | grep -q "^FAIL  pins"

# A copy of the abstract in a test die, with nets across it on every reserved
# track, half of them in each run.
handoff-check-route:
	mkdir -p $(HANDOFF_WORK)
	for parity in 0 1; do \
		ROUTE_PARITY=$$parity ROUTE_LEF=$(HANDOFF_DIR)/$(TOP).lef ROUTE_WORK=$(HANDOFF_WORK)/route_$$parity \
		ROUTE_RULES=flow/generated/yield_rules.tcl $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/route_over.tcl \
		> $(HANDOFF_WORK)/route_$$parity.log 2>&1; status=$$?; \
		grep "^PASS\|^FAIL" $(HANDOFF_WORK)/route_$$parity.log | head -10; \
		[ $$status -eq 0 ] || { tail -5 $(HANDOFF_WORK)/route_$$parity.log; exit 1; }; \
	done

handoff-check-route-bad:
	out=$$(ROUTE_PARITY=0 ROUTE_LEF=tests/cases/bad_abstract.lef ROUTE_WORK=$(HANDOFF_WORK)/route_bad \
		ROUTE_RULES=flow/generated/yield_rules.tcl $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) scripts/route_over.tcl 2>&1); \
		status=$$?; echo "$$out" | grep "^PASS\|^FAIL"; [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  M6_10:"

# Outline and pin shapes as in release 1.6, whose chips take the same block
PIN_REFERENCE := tests/cases/release_1_6_pins.txt

pin-compare:
	$(PYTHON) scripts/compare_pins.py $(HANDOFF_DIR)/$(TOP).lef --reference $(PIN_REFERENCE)

pin-compare-bad:
	mkdir -p $(BUILD)
	$(PYTHON) tests/cases/bad_pins.py $(BUILD)/bad_pins.lef
	out=$$($(PYTHON) scripts/compare_pins.py $(BUILD)/bad_pins.lef --reference $(PIN_REFERENCE)); \
		status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "layout only: *pin apb_addr\[0\] INPUT SIGNAL M4 0.000 139.104"

handoff-check-pins:
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF_DIR)/$(TOP).pins --def $(FINAL_DEF)

handoff-check-pins-bad:
	out=$$($(PYTHON) scripts/check_pin_order.py tests/cases/bad_order.pins --def tests/cases/bad_abstract.def); \
		status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  order" \
		&& echo "$$out" | grep -q "^FAIL  DEF"

handoff-check-sdc:
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
		CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		$(STA) -no_init -exit -no_splash scripts/check_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1; status=$$?; \
		grep -A10 "^PASS\|^FAIL" $(HANDOFF_WORK)/sdc_$$mode.log || tail -5 $(HANDOFF_WORK)/sdc_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

handoff-check-sdc-bad:
	out=$$(CHECK_SDC=tests/cases/bad_handoff.sdc CHECK_NETLIST=tests/cases/bad_handoff.v \
		$(STA) -no_init -exit -no_splash scripts/check_sdc.tcl 2>&1); \
		status=$$?; echo "$$out" | grep -A10 "^FAIL"; [ $$status -eq 1 ] && echo "$$out" | grep -q "sources a file" \
		&& echo "$$out" | grep -q "not found"

# Flat timing of the routed block and the model in the same constraints, one
# corner loaded in each session.
handoff-check-model:
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		SLACK_SIDE=flat SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_ODB=$(FINAL_ODB) \
		SLACK_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef SLACK_OUT=$(HANDOFF_WORK)/flat_$${mode}_$$corner.txt \
		$(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/port_slacks.tcl \
		> $(HANDOFF_WORK)/flat_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/flat_$${mode}_$$corner.log; exit 1; }; \
		SLACK_SIDE=model SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_LIB=$(HANDOFF_DIR)/$(TOP)_$${mode}_$$corner.lib \
		SLACK_NETLIST=$(HANDOFF_DIR)/$(TOP).v SLACK_OUT=$(HANDOFF_WORK)/model_$${mode}_$$corner.txt \
		$(STA) -no_init -exit -no_splash flow/port_slacks.tcl \
		> $(HANDOFF_WORK)/model_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	done; done
	status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(PYTHON) scripts/compare_model.py $(HANDOFF_WORK)/flat_$${mode}_$$corner.txt \
		$(HANDOFF_WORK)/model_$${mode}_$$corner.txt --label "$$mode $$corner" || status=1; \
	done; done; exit $$status

handoff-check-model-bad:
	out=$$($(PYTHON) scripts/compare_model.py tests/cases/bad_model_flat.txt tests/cases/bad_model.txt --label bad); \
		status=$$?; echo "$$out"; [ $$status -eq 1 ] && echo "$$out" | grep -q "^FAIL  bad ports" \
		&& echo "$$out" | grep -q "^FAIL  bad clock to output, late" \
		&& echo "$$out" | grep -q "^FAIL  bad clock to output, early"

# PLACED LAYOUT
PLACED_DIR := $(BUILD)/placed
FLOORPLAN_DEF := $(PLACED_DIR)/floorplan.def
PLACED_DEF := $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v

placed: place
	mkdir -p $(PLACED_DIR)
	$(call export_layout,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOORPLAN_DEF))
	$(call export_layout,$(FLOW_RESULTS)/3_place.odb,$(PLACED_DEF),$(PLACED_NETLIST))

check-floorplan: placed
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) $(PLACED_DEF)

# The check must fail on a floorplan that breaks every target.
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py tests/cases/bad_floorplan.def --floorplan tests/cases/bad_floorplan.def

# EQUIVALENCE
equiv: $(NETLIST)
	$(call prove,$(NETLIST),$(SYNTH_DIR)/hints,$(BUILD)/equiv/synth)

equiv-placed: placed
	$(call prove,$(PLACED_NETLIST),$(SYNTH_DIR)/hints,$(BUILD)/equiv/placed)

# OWN CHECKS
# The targets that the sign-off command does not measure, each with a bad input
# on which it must fail.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FAULT_DIR := $(BUILD)/faults

scan-shift:
	bash tools/sim/scan_shift.sh $(FINAL_NETLIST)

scan-shift-bad: placed
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tools/sim/netlist_fault.py --swap 0 5 $(PLACED_NETLIST) $(FAULT_DIR)/scan_swap.v
	! bash tools/sim/scan_shift.sh $(FAULT_DIR)/scan_swap.v

xcheck: $(NETLIST)
	bash tools/sim/xcheck.sh --rtl --netlist $(NETLIST)

xcheck-bad: $(NETLIST)
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tools/sim/netlist_fault.py --hold m_axis_bin_tvalid $(NETLIST) $(FAULT_DIR)/tvalid_hold.v
	! bash tools/sim/xcheck.sh --netlist $(FAULT_DIR)/tvalid_hold.v

vt-share-final:
	$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST)

vt-share-bad:
	! $(PYTHON) scripts/vt_share.py tests/cases/bad_vt.v

# Every own check runs, and the target fails if any of them did
OWN_CHECKS := model-test vt-share-final clock-report yield-report spare-report scan-shift xcheck check-floorplan unit-map reset-split-test reset-request-test

own-checks:
	status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# The OCC_DONE event's own test. The sign-off's faults check plants five faults
# of its logic, and the test must fail on each.
# PERIOD_NS sets the clk period of the runs (1 ns unless given).
occ-done-test:
	bash tools/sim/occ_done_test.sh

# The refused-write test on rtl/. The bad target runs it on release 1.7's RTL,
# whose write set up just before presetn falls ends with OKAY and is lost, and
# passes only if a bench check fails there, in the assert runs among others.
RESET_WRITE_BAD := build/verif2/reset_write_bad
RESET_WRITE_RELEASE := 172aeb8
.PHONY: reset-write-test reset-write-test-bad

reset-write-test:
	bash tools/sim/reset_write_test.sh

reset-write-test-bad:
	rm -rf $(RESET_WRITE_BAD)
	mkdir -p $(RESET_WRITE_BAD)/release_1_7
	git archive $(RESET_WRITE_RELEASE) rtl design.json | tar -x -C $(RESET_WRITE_BAD)/release_1_7
	bash tools/sim/reset_write_test.sh --source $(RESET_WRITE_BAD)/release_1_7 > $(RESET_WRITE_BAD)/release_1_7.txt; \
		status=$$?; tail -n 1 $(RESET_WRITE_BAD)/release_1_7.txt; \
		test $$status -eq 1 && grep -q "^BENCH FAIL [0-9.]* ns: " $(RESET_WRITE_BAD)/release_1_7.txt \
		&& grep -q "^FAIL  +test=assert " $(RESET_WRITE_BAD)/release_1_7.txt

# REFERENCE MODEL
model-test:
	$(PYTHON) model/test_model.py

# The CORDIC checks must fail on a CORDIC without guard bits or with a doubled start value.
model-bad:
	$(PYTHON) tests/cases/bad_cordic.py

# FUNCTIONAL ECO
# A logic change as a patch on a copy of rtl/ and tb/, synthesized with the
# base settings, whose changed register cones are copied into a final
# database with every other cell and wire kept. None of this is part of
# make signoff, and an ECO that is released gets a sign-off configuration of
# its own. For example:
#   make eco-layout ECO=name ECO_PATCH=eco/name.patch ECO_START=build/.../6_final.odb
.PHONY: eco-src eco-synth eco-cones eco-layout eco-equiv eco-equiv-bad eco-design eco-own-checks eco-spare-report-bad \
	eco-test eco-test-bad eco-picture eco-layers eco-paths eco-handoff

ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error ECO must name the change, for example make eco-src ECO=name)
endif
endif

ECO_DIR := $(CURDIR)/build/$(TOP)_$(ECO)
ECO_PATCH ?= eco/$(ECO).patch
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHED := $(ECO_SRC)/patched
# A patch that adds an RTL file lists the copy's files here
ECO_RTL ?= $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

eco-src: $(ECO_PATCHED)

$(ECO_PATCHED): $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_PATCHED) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),$(NUM_BFLY),$(ECO_RTL))
	$(PYTHON) scripts/cell_count.py $(ECO_NETLIST) | tee $(ECO_SYNTH)/cell_count.txt

# The start database with the netlist and constraints written beside it, the
# synthesized netlist of the sources that it was built from, and its
# floorplan plan, which names the synchronizers. By default the base flow's.
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(ECO_START:.odb=.sdc)
ECO_START_NETLIST ?= $(ECO_START:.odb=.v)
ECO_BASE_NETLIST ?= $(NETLIST)
ECO_PLAN ?= $(UNIT_MAP_PLAN)

# The base flow's final database, built once
$(FLOW_RESULTS)/6_final.v:
	$(MAKE) final

# The changed registers' cones, as database edits. New nets and cells take
# the prefix, and the fillers its capitals.
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_PREFIX ?= $(ECO)_
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNCHRONIZERS = $(shell sed -n '/^set fp_synchronizers {/,/^}/p' $(ECO_PLAN) | sed -n 's/^ *{\(.*\)}$$/\1/p')

eco-cones: $(ECO_CONES)

$(ECO_CONES): $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_START_NETLIST) $(ECO_PLAN) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --base $(ECO_BASE_NETLIST) --patched $(ECO_NETLIST) --layout $(ECO_START_NETLIST) \
		--lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef" "$(PLATFORM_DIR)/lef/fakeram*.lef" \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" --synchronizers $(foreach pattern,$(SYNCHRONIZERS),'$(pattern)') \
		--prefix $(ECO_PREFIX) --tcl $@ --report $(ECO_DIR)/cones.json

# The stage, as a flow variant of its own that starts from the start database.
# Fillers and decaps within the window round each new cell give way to it.
ECO_WINDOW_X ?= 3
ECO_WINDOW_Y ?= 0.6
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(TOP)/$(ECO)
ECO_FINAL := $(ECO_DIR)/final
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_DIR) FLOW_VARIANT=$(ECO) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
	ECO_START=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) ECO_CONES=$(ECO_CONES) \
	ECO_PREFIX=$(ECO_PREFIX) ECO_WINDOW_X=$(ECO_WINDOW_X) ECO_WINDOW_Y=$(ECO_WINDOW_Y)

eco-layout: $(ECO_FINAL)/$(TOP).def

# An ECO with a connection list in eco/ is metal-only and takes spare cells;
# any other copies its cones into the database
ECO_CONNECTIONS ?= eco/$(ECO)_spares.txt
ECO_KIND ?= $(if $(wildcard $(ECO_CONNECTIONS)),metal,logic)

ifeq ($(ECO_KIND),logic)
$(ECO_FINAL)/$(TOP).def: $(ECO_CONES) $(ECO_START) flow/logic_eco.tcl flow/config.mk
	rm -rf $(ECO_RESULTS) $(ECO_DIR)/logs/asap7/$(TOP)/$(ECO) $(ECO_DIR)/reports/asap7/$(TOP)/$(ECO)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/logic_eco.tcl RUN_LOG_NAME_STEM=6_0_logic_eco
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	$(call export_layout,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL)/$(TOP).def,$(ECO_FINAL)/$(TOP).v)
else
# Metal-only: the list's pins are reconnected in the start DEF, the touched
# nets are routed in a scratch session on ECO_LAYERS with every other net
# held, and their routing is spliced back, so that no other line of the DEF
# changes. The finishing stage then writes the reports, views and GDS.
ECO_START_DEF ?= $(FINAL_DEF)
ECO_LAYERS ?= M2-M4
ECO_MARGIN ?= 15
ECO_WORK := $(ECO_DIR)/metal
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Each round routes again with the boxes of the previous rounds' rule faults
# on touched nets kept clear; their check is the router's own, on the
# spliced DEF read by OpenROAD, in which every net is ordinary again
ECO_ROUNDS ?= 1 2 3 4
ECO_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(foreach memory,$(shell sed -n 's/^MEMORIES = //p' flow/config.mk),$(PLATFORM_DIR)/lef/$(memory).lef)

$(ECO_FINAL)/$(TOP).def: $(ECO_CONNECTIONS) $(ECO_START_DEF) $(ECO_START_SDC) scripts/spare_eco.py flow/spare_eco.tcl \
	flow/read_layout.tcl scripts/window_drc.tcl flow/config.mk
	rm -rf $(ECO_RESULTS) $(ECO_WORK) $(ECO_DIR)/logs/asap7/$(TOP)/$(ECO) $(ECO_DIR)/reports/asap7/$(TOP)/$(ECO)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL) $(ECO_WORK)
	$(PYTHON) scripts/spare_eco.py apply $(ECO_START_DEF) $(ECO_CONNECTIONS) --out $(ECO_WORK)/patched.def \
		--nets $(ECO_WORK)/nets.txt
	touch $(ECO_WORK)/keepout.txt
	for round in $(ECO_ROUNDS); do \
		echo "metal ECO round $$round"; \
		ECO_TECH_LEF=$(ECO_TECH_LEF) ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/patched.def ECO_NETS=$(ECO_WORK)/nets.txt \
			ECO_MARGIN=$(ECO_MARGIN) ECO_LAYERS=$(ECO_LAYERS) ECO_REPORT_DIR=$(ECO_WORK) ECO_KEEPOUT=$(ECO_WORK)/keepout.txt \
			ECO_OUT_DEF=$(ECO_WORK)/routed.def $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/spare_eco.tcl \
			> $(ECO_WORK)/route_$$round.log 2>&1 || { tail -20 $(ECO_WORK)/route_$$round.log; exit 1; }; \
		grep "FLW-098\|DRT-9910" $(ECO_WORK)/route_$$round.log; \
		$(PYTHON) scripts/spare_eco.py splice $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def --nets $(ECO_WORK)/nets.txt \
			--drc $(ECO_WORK)/spare_eco_drc.rpt --antenna $(ECO_WORK)/spare_eco_antenna.rpt \
			--window $(ECO_WORK)/window.txt --out $(ECO_WORK)/$(TOP).def || exit 1; \
		LAYOUT_TECH_LEF=$(ECO_TECH_LEF) LAYOUT_LEFS="$(ECO_LEFS)" LAYOUT_DEF=$(ECO_WORK)/$(TOP).def \
			LAYOUT_DRC_FILE=$(ECO_WORK)/window_drc_$$round.rpt LAYOUT_DRC_BOX="$$(cat $(ECO_WORK)/window.txt)" \
			$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/window_drc.tcl \
			> $(ECO_WORK)/window_drc_$$round.log 2>&1 || { tail -20 $(ECO_WORK)/window_drc_$$round.log; exit 1; }; \
		$(PYTHON) scripts/spare_eco.py check $(ECO_WORK)/window_drc_$$round.rpt --nets $(ECO_WORK)/nets.txt \
			--keepout $(ECO_WORK)/keepout.txt && break; \
		[ $$round != $(lastword $(ECO_ROUNDS)) ] || exit 1; \
	done
	LAYOUT_TECH_LEF=$(ECO_TECH_LEF) LAYOUT_LEFS="$(ECO_LEFS)" LAYOUT_DEF=$(ECO_WORK)/$(TOP).def \
		LAYOUT_ODB=$(ECO_RESULTS)/6_1_fill.odb $(OPENROAD_EXE) -exit -no_splash flow/read_layout.tcl \
		> $(ECO_WORK)/read_layout.log 2>&1 || { tail -20 $(ECO_WORK)/read_layout.log; exit 1; }
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	$(call export_layout,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL)/$(TOP).def,$(ECO_FINAL)/$(TOP).v)
endif

# The ECO's netlist against the patched RTL. Each ECO brings its own bad
# input, a fault planted in that netlist, on which the proof must fail.
eco-equiv: $(ECO_FINAL)/$(TOP).def $(ECO_NETLIST)
	$(call prove,$(ECO_FINAL)/$(TOP).v,$(ECO_SYNTH)/hints,$(ECO_DIR)/equiv,$(ECO_RTL))

# A metal-only ECO's bad input is the start netlist, which lacks the change:
# the proof must find a difference
eco-equiv-bad: $(ECO_NETLIST)
	$(call prove,$(ECO_START_NETLIST),$(ECO_SYNTH)/hints,$(ECO_DIR)/equiv_bad,$(ECO_RTL)); test $$? -eq 1
	grep -q "Verdict: NOT-EQUIVALENT" $(ECO_DIR)/equiv_bad/eqcheck.log

# The own checks on the ECO's database. The four-state check reads the
# patched copy through a design description of its own.
ECO_DESIGN := $(ECO_DIR)/design.json

$(ECO_DESIGN): design.json $(ECO_PATCHED)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open("design.json")); design["files"] = [os.path.relpath(name) for name in sys.argv[2:]]; json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_RTL)

eco-design: $(ECO_DESIGN)

# A metal-only ECO also has the spare report with the cells it takes, the
# floorplan check on its layout, and the proof's bad input
ECO_METAL_CHECKS = $(PYTHON) scripts/spare_report.py $(ECO_FINAL)/$(TOP).def --record $(SPARE_RECORD) \
		--used $(ECO_CONNECTIONS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) $(ECO_FINAL)/$(TOP).def || status=1; \
	$(MAKE) eco-spare-report-bad eco-equiv-bad || status=1;

eco-own-checks: $(ECO_FINAL)/$(TOP).def $(ECO_DESIGN) $(ECO_NETLIST)
	status=0; \
	$(MAKE) vt-share-final clock-report yield-report scan-shift FINAL_DEF=$(ECO_FINAL)/$(TOP).def \
		FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_NETLIST=$(ECO_FINAL)/$(TOP).v || status=1; \
	$(MAKE) unit-map FINAL_DEF=$(ECO_FINAL)/$(TOP).def UNIT_MAP_PLAN=$(ECO_PLAN) || status=1; \
	bash tools/sim/xcheck.sh --design $(ECO_DESIGN) --rtl --netlist $(ECO_NETLIST) || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(if $(filter metal,$(ECO_KIND)),$(ECO_METAL_CHECKS)) \
	exit $$status

# Picture of the changed area: the used spares and the rerouted nets in red
# over the cells
ECO_PICTURE_AREA ?= 44 88 96 116
ECO_PICTURE_DIR = $(ECO_DIR)/picture
draw_area = DEF_FILE=$(1) IMAGE_FILE=$(2) IMAGE_RESOLUTION=0.03 IMAGE_AREA="$(ECO_PICTURE_AREA)" $(3) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }

eco-picture: $(ECO_FINAL)/$(TOP).def
	mkdir -p $(ECO_PICTURE_DIR)
	$(PYTHON) scripts/eco_picture.py subset $(ECO_FINAL)/$(TOP).def $(ECO_CONNECTIONS) $(ECO_WORK)/nets.txt \
		$(ECO_PICTURE_DIR)/changed.def
	$(PYTHON) scripts/eco_picture.py subset --empty $(ECO_FINAL)/$(TOP).def $(ECO_CONNECTIONS) $(ECO_WORK)/nets.txt \
		$(ECO_PICTURE_DIR)/empty.def
	$(call draw_area,$(ECO_FINAL)/$(TOP).def,$(ECO_PICTURE_DIR)/layout.png)
	$(call draw_area,$(ECO_PICTURE_DIR)/changed.def,$(ECO_PICTURE_DIR)/changed.png,IMAGE_NETS=1)
	$(call draw_area,$(ECO_PICTURE_DIR)/empty.def,$(ECO_PICTURE_DIR)/empty.png,IMAGE_NETS=1)
	$(PYTHON) scripts/eco_picture.py compose $(ECO_PICTURE_DIR)/layout.png $(ECO_PICTURE_DIR)/changed.png \
		$(ECO_PICTURE_DIR)/empty.png $(ECO_PICTURE_DIR)/$(TOP)_$(ECO).png

# Worst setup and hold through the spare cells that a metal-only ECO took, on
# its sign-off layout and parasitics, one mode and corner a session
ECO_SIGNOFF_DIR ?= build/signoff/$(TOP)_$(ECO)
eco-paths:
	cells="$$(awk '!/^#/ && $$1 ~ /^spare_/ {print $$1}' $(ECO_CONNECTIONS) | sort -u | tr '\n' ' ')"; \
	for mode in func shift; do for corner in SS FF; do \
		ECO_PATHS_MODE=$$mode ECO_PATHS_CORNER=$$corner ECO_PATHS_ODB=$(ECO_SIGNOFF_DIR)/layout/final.odb \
		ECO_PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef ECO_PATHS_CELLS="$$cells" \
		$(OPENROAD) -exit -no_splash scripts/eco_paths.tcl | grep '^eco_paths' || exit 1; \
	done; done

# GDS layers on which the ECO's layout differs from its start
eco-layers: $(ECO_FINAL)/$(TOP).def
	$(PYTHON_EXE) scripts/gds_layers.py $(FINAL_GDS) $(ECO_FINAL)/$(TOP).gds

# The spare report must fail on the start layout against the ECO's list,
# whose spare pins are not yet on their nets there
eco-spare-report-bad:
	mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/spare_report.py $(ECO_START_DEF) --record $(SPARE_RECORD) --used $(ECO_CONNECTIONS) \
		> $(ECO_DIR)/spare_report_bad.txt; test $$? -eq 1
	grep -q "^FAIL  used spares: " $(ECO_DIR)/spare_report_bad.txt

# The ECO's own test on the patched copy, and on the frozen RTL, where it must fail
eco-test: $(ECO_PATCHED)
	bash tools/sim/$(ECO)_test.sh

eco-test-bad: $(ECO_PATCHED)
	! bash tools/sim/$(ECO)_test.sh --frozen

eco-handoff: $(ECO_FINAL)/$(TOP).def
	$(MAKE) handoff-views FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_DEF=$(ECO_FINAL)/$(TOP).def \
		FINAL_GDS=$(ECO_FINAL)/$(TOP).gds HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_work \
		$(if $(filter metal,$(ECO_KIND)),SPARES_USED=$(ECO_CONNECTIONS))

# SIGN-OFF
# From a clean checkout: every stage to GDS, the sign-off command, the own
# checks and the hand-off views.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release applies the release bars.
SIGNOFF_ARGS ?=

# One layout, built to the 1.1 GHz grade, signed off under both grades.
# GRADE_SIGNOFF_ARGS=--release applies the release bars to the 1.1 GHz grade
# alone.
CONFIG_1100 := signoff/$(TOP)_1100.toml
GRADE_SIGNOFF_ARGS ?=

# The test of memory commands and configuration copies pending when presetn
# falls. The sign-off's faults check ties each request guard of cfg_cdc to 1,
# and the test must fail on each. PERIOD_NS sets the clk period (1 ns unless
# given).
.PHONY: reset-request-test

reset-request-test:
	bash tools/sim/reset_request_test.sh

# The views are written by handoff-views, since make handoff goes through
# final, which runs the eco and finishing stages again on the database that
# was just signed off.
signoff: final
	$(SIGNOFF) run $(CONFIG_1100) -j $(THREADS) $(SIGNOFF_ARGS) $(GRADE_SIGNOFF_ARGS); status=$$?; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff-views || status=1; \
	exit $$status

# The reset-split test on rtl/. The bad target runs it on release 1.7's RTL,
# whose crossing resets assert at once, and passes only if the test fails there.
# PERIOD_NS sets the clk period of the runs (1 ns unless given).
RESET_SPLIT_BAD := build/verif2/reset_split_bad
.PHONY: reset-split-test reset-split-test-bad

reset-split-test:
	bash tools/sim/reset_split_test.sh

reset-split-test-bad:
	rm -rf $(RESET_SPLIT_BAD)
	mkdir -p $(RESET_SPLIT_BAD)/release_1_7
	git archive 172aeb8 rtl design.json | tar -x -C $(RESET_SPLIT_BAD)/release_1_7
	bash tools/sim/reset_split_test.sh --rtl $(RESET_SPLIT_BAD)/release_1_7/rtl > $(RESET_SPLIT_BAD)/release_1_7.txt; \
		status=$$?; grep -v "^      " $(RESET_SPLIT_BAD)/release_1_7.txt; \
		test $$status -eq 1 && grep -q "^RESET SPLIT TEST FAIL" $(RESET_SPLIT_BAD)/release_1_7.txt \
		&& grep -q "^BENCH FAIL [0-9.]* ns: " $(RESET_SPLIT_BAD)/release_1_7.txt

early: placed
	$(SIGNOFF) run $(CONFIG_1100) --early $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/$(TOP)_early

test:
	$(MAKE) model-test
	$(MAKE) model-bad
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS)
	$(SIGNOFF) run $(CONFIG_1100) --only lock,design,bench
	$(MAKE) occ-done-test
	PERIOD_NS=0.909 $(MAKE) occ-done-test
	$(MAKE) reset-write-test
	PERIOD_NS=0.909 $(MAKE) reset-write-test
	$(MAKE) reset-write-test-bad
	$(MAKE) reset-split-test
	PERIOD_NS=0.909 $(MAKE) reset-split-test
	$(MAKE) reset-split-test-bad
	$(MAKE) reset-request-test
	PERIOD_NS=0.909 $(MAKE) reset-request-test
	$(MAKE) placed
	$(MAKE) vt-share
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) unit-map-bad
	$(MAKE) yield-report-bad
	$(MAKE) spare-report-bad
	$(MAKE) clock-report-bad
	$(MAKE) vt-share-bad
	$(MAKE) handoff-check-bad

clean:
	rm -rf $(BUILD) build/synth
