# Sibuyan-SCB build: synthesis, floorplan and placement, with their checks

BUILD := build
PLATFORM_DIR := $(BUILD)/platform
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
THREADS := 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME PLATFORM_DIR LAYOUT_DIR THREADS

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
NETLIST := $(SYNTH_DIR)/sibuyan_scb.synth.v
KIT := $(PDK_ROOT)/sky130A
KIT_INPUTS := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
  $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
  $(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef) \
  $(wildcard $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
  $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
LAYOUT_SETUP := flow/setup.tcl flow/checks.tcl $(PLATFORM_DIR)/done

.PHONY: all platform synth floorplan global-place place cts ci-flow check-floorplan equiv early model-test function ci clean FORCE
all: place

# Each stage depends on a hash of its inputs' content, which changes only when they do.
$(STAMPS)/%.hash: FORCE
	@python3 scripts/stamp.py $@ $(INPUTS_$*)

# Technology set-up
INPUTS_platform := flow/platform.py $(KIT_INPUTS)
$(PLATFORM_DIR)/done: $(STAMPS)/platform.hash
	python3 flow/platform.py $(PLATFORM_DIR)
	touch $@
platform: $(PLATFORM_DIR)/done

# Synthesis
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(PLATFORM_DIR)/done
$(NETLIST): $(STAMPS)/synth.hash $(PLATFORM_DIR)/done
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(PLATFORM_DIR) $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(LOG_CHECK) $(SYNTH_DIR)/synth.log
	python3 scripts/cell_report.py $@ --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) -o $(SYNTH_DIR)/cells.txt
synth: $(NETLIST)

# Floorplan, pins, taps, power grid and scan flip-flops
INPUTS_floorplan := $(NETLIST) $(CONSTRAINTS) flow/floorplan.tcl flow/floorplan.toml flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash $(NETLIST)
	mkdir -p $(LAYOUT_DIR)
	NETLIST=$(NETLIST) $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/2_floorplan.log
floorplan: $(LAYOUT_DIR)/2_floorplan.odb

# Global placement, scan stitching and placement again
INPUTS_global_place := $(LAYOUT_DIR)/2_floorplan.odb $(CONSTRAINTS) flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/3_2_scan.odb: $(STAMPS)/global_place.hash $(LAYOUT_DIR)/2_floorplan.odb
	$(LAYOUT_RUN) flow/global_place.tcl > $(LAYOUT_DIR)/3_global_place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/3_global_place.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/3_global_place.log
global-place: $(LAYOUT_DIR)/3_2_scan.odb

# Repair and legal placement
INPUTS_place := $(LAYOUT_DIR)/3_2_scan.odb $(CONSTRAINTS) flow/place.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/3_4_placed.odb: $(STAMPS)/place.hash $(LAYOUT_DIR)/3_2_scan.odb
	$(LAYOUT_RUN) flow/place.tcl > $(LAYOUT_DIR)/4_place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/4_place.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/4_place.log
place: $(LAYOUT_DIR)/3_4_placed.odb

# Clock trees, and setup and hold repair at both corners
INPUTS_cts := $(LAYOUT_DIR)/3_4_placed.odb $(CONSTRAINTS) flow/cts.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/cts.hash $(LAYOUT_DIR)/3_4_placed.odb
	$(LAYOUT_RUN) flow/cts.tcl > $(LAYOUT_DIR)/5_cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/5_cts.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/5_cts.log
cts: $(LAYOUT_DIR)/4_cts.odb

# Synthesis through global placement, as CI runs it
ci-flow: global-place

check-floorplan: $(LAYOUT_DIR)/3_4_placed.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_4_placed.def --settings flow/floorplan.toml \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef),--lef $(lef))

# The equivalence checker refuses paths through links, so it runs in the
# build folder's real path.
EQUIV_DIR = $(realpath $(BUILD))/equiv
equiv: $(LAYOUT_DIR)/3_2_scan.odb
	$(call equivalence,$(LAYOUT_DIR)/3_2_scan.v,$(EQUIV_DIR))

early: $(LAYOUT_DIR)/3_4_placed.odb
	signoff run signoff/sibuyan_scb.toml --early $(LAYOUT_DIR)/3_4_placed.def --out $(BUILD)/signoff_early

# Reference model tests
model-test:
	python3 -m unittest discover -s model

# Function checks of the sign-off command on the RTL and testbench
FUNCTION_CHECKS := lock,design,bench
function:
	signoff run signoff/sibuyan_scb.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function

# Every landing: model, function checks, flow through placement with its
# checks, equivalence of the stitched netlist and the early sign-off run
ci: model-test function place check-floorplan equiv early

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff_early
