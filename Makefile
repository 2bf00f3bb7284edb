include tools/tools.mk

TOP := prach_fde
NUM_BFLY ?= 1
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml
TEST_CHECKS ?= lock,design,bench,mutants,coverage

RTL_FILES := $(if $(wildcard design.json),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(sort $(wildcard rtl/*.sv)))

BUILD := $(CURDIR)/build/$(TOP)

.DELETE_ON_ERROR:
.PHONY: model-test model-bad scan-shift scan-shift-bad xcheck xcheck-bad vt-share-final vt-share-bad own-checks handoff synth sweep vt-share floorplan place placed cts route eco final yield-report yield-report-bad buffer-count clock-report clock-report-bad power-sources signoff early equiv equiv-placed check-floorplan check-floorplan-bad test clean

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
$(FLOW_NETLIST): $(NETLIST) constraints/func.sdc constraints/common.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(NETLIST) $(FLOW_NETLIST)
	cp constraints/func.sdc $(FLOW_SDC)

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

yield-report:
	$(PYTHON) scripts/yield_report.py $(FINAL_DEF)

buffer-count:
	$(PYTHON) scripts/buffer_count.py $(FINAL_DEF)

clock-report:
	$(PYTHON) scripts/clock_report.py $(FINAL_ODB)

power-sources:
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF)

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

clock-report-bad:
	! $(PYTHON) scripts/clock_report.py tests/cases/bad_clock.def --parasitics placement --sdc tests/cases/bad_clock.sdc --modes func

# HAND-OFF VIEWS
HANDOFF_DIR := $(BUILD)/handoff

handoff: final
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SDC=constraints/func.sdc \
		$(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	cp constraints/shift.sdc $(HANDOFF_DIR)/prach_fde_shift.sdc
	cp $(BUILD)/final/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds
	cp scripts/yield_rules.py flow/generated/yield_rules.tcl $(HANDOFF_DIR)/
	$(PYTHON) scripts/yield_report.py $(FINAL_DEF) > $(HANDOFF_DIR)/$(TOP)_yield.txt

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

own-checks: model-test vt-share-final clock-report yield-report scan-shift xcheck check-floorplan

# REFERENCE MODEL
model-test:
	$(PYTHON) model/test_model.py

# The CORDIC checks must fail on a CORDIC without guard bits or with a doubled start value.
model-bad:
	$(PYTHON) tests/cases/bad_cordic.py

# SIGN-OFF
# From a clean checkout: every stage to GDS, the hand-off views, the sign-off
# command and the own checks.
signoff: handoff
	$(SIGNOFF) run $(CONFIG) -j $(THREADS); status=$$?; $(MAKE) own-checks || status=1; exit $$status

early: placed
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

test:
	$(MAKE) model-test
	$(MAKE) model-bad
	$(SIGNOFF) run $(CONFIG) --only $(TEST_CHECKS)
	$(MAKE) placed
	$(MAKE) vt-share
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) yield-report-bad
	$(MAKE) clock-report-bad
	$(MAKE) vt-share-bad

clean:
	rm -rf $(BUILD) build/synth
