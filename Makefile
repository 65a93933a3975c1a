# Sibuyan-SCB build: synthesis, floorplan and placement, with their checks

BUILD := build
PLATFORM_DIR := $(BUILD)/platform
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
THREADS := 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# Correction of the global-route estimate, fitted by make estimate-fit
ESTIMATE_FIT ?= flow/estimate_fit.json
# Functional constraints of synthesis and layout, such as another speed grade's
FUNC_SDC := constraints/func.sdc
export PDK_ROOT FLOW_HOME PLATFORM_DIR LAYOUT_DIR THREADS ESTIMATE_FIT FUNC_SDC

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
# The functional constraints that a build reads are named among the inputs,
# so that a build folder changed to another speed grade is redone.
LAYOUT_SETUP := flow/setup.tcl flow/checks.tcl tools/layout_hooks.tcl $(PLATFORM_DIR)/done $(FUNC_SDC)

.PHONY: all platform synth floorplan global-place place cts grt route eco gds image clock-image views signoff signoff-slack ci-flow check-floorplan equiv early model-test function ci clean FORCE
all: place

# Each stage depends on a hash of its inputs' content, which changes only when
# they do. The stamp comes after the stage's input files among its
# prerequisites, so that it hashes them once they are rebuilt.
$(STAMPS)/%.hash: FORCE
	@python3 scripts/stamp.py $@ $(INPUTS_$*)

# Technology set-up
INPUTS_platform := flow/platform.py $(KIT_INPUTS)
$(PLATFORM_DIR)/done: $(STAMPS)/platform.hash
	python3 flow/platform.py $(PLATFORM_DIR)
	cd $(PLATFORM_DIR) && find . -type f ! -name done | sort | xargs sha256sum > done
platform: $(PLATFORM_DIR)/done

# Synthesis
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(PLATFORM_DIR)/done $(FUNC_SDC)
$(NETLIST): $(PLATFORM_DIR)/done $(STAMPS)/synth.hash
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(PLATFORM_DIR) $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(LOG_CHECK) $(SYNTH_DIR)/synth.log
	python3 scripts/cell_report.py $@ --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) -o $(SYNTH_DIR)/cells.txt
synth: $(NETLIST)

# Floorplan, pins, taps, power grid and scan flip-flops
INPUTS_floorplan := $(NETLIST) $(CONSTRAINTS) flow/floorplan.tcl flow/floorplan.toml flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.hash
	mkdir -p $(LAYOUT_DIR)
	NETLIST=$(NETLIST) $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/2_floorplan.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/2_floorplan.log
floorplan: $(LAYOUT_DIR)/2_floorplan.odb

# Global placement, scan stitching and placement again
INPUTS_global_place := $(LAYOUT_DIR)/2_floorplan.odb $(CONSTRAINTS) flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/3_2_scan.odb: $(LAYOUT_DIR)/2_floorplan.odb $(STAMPS)/global_place.hash
	$(LAYOUT_RUN) flow/global_place.tcl > $(LAYOUT_DIR)/3_global_place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/3_global_place.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/3_global_place.log
global-place: $(LAYOUT_DIR)/3_2_scan.odb

# Repair and legal placement
INPUTS_place := $(LAYOUT_DIR)/3_2_scan.odb $(CONSTRAINTS) flow/place.tcl flow/clock_budget.tcl \
  flow/spares.tcl flow/spares.toml flow/spare_clusters.toml scripts/spare_cells.py $(LAYOUT_SETUP)
$(LAYOUT_DIR)/3_4_placed.odb: $(LAYOUT_DIR)/3_2_scan.odb $(STAMPS)/place.hash
	$(LAYOUT_RUN) flow/place.tcl > $(LAYOUT_DIR)/4_place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/4_place.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/4_place.log
place: $(LAYOUT_DIR)/3_4_placed.odb

# Clock trees, and setup and hold repair at both corners
INPUTS_cts := $(LAYOUT_DIR)/3_4_placed.odb $(CONSTRAINTS) flow/cts.tcl flow/clock_tree.tcl flow/clock_budget.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_4_placed.odb $(STAMPS)/cts.hash
	$(LAYOUT_RUN) flow/cts.tcl > $(LAYOUT_DIR)/5_cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/5_cts.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/5_cts.log
cts: $(LAYOUT_DIR)/4_cts.odb

# Global routing, antenna repair and timing repair on the routes
INPUTS_grt := $(LAYOUT_DIR)/4_cts.odb $(CONSTRAINTS) flow/grt.tcl flow/port_buffers.tcl $(ESTIMATE_FIT) scripts/correct_estimate.py $(LAYOUT_SETUP)
$(LAYOUT_DIR)/5_grt.odb: $(LAYOUT_DIR)/4_cts.odb $(STAMPS)/grt.hash
	$(LAYOUT_RUN) flow/grt.tcl > $(LAYOUT_DIR)/6_grt.log 2>&1 || (tail -20 $(LAYOUT_DIR)/6_grt.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/6_grt.log
grt: $(LAYOUT_DIR)/5_grt.odb

# Detailed routing and fill
INPUTS_route := $(LAYOUT_DIR)/5_grt.odb $(CONSTRAINTS) flow/drt.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/5_grt.odb $(STAMPS)/route.hash
	$(LAYOUT_RUN) flow/drt.tcl > $(LAYOUT_DIR)/7_route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/7_route.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/7_route.log
route: $(LAYOUT_DIR)/final.odb

# Timing on extracted parasitics and a repair round on the routed database.
# Its result is the layout that is streamed out and signed off.
INPUTS_eco := $(LAYOUT_DIR)/final.odb $(CONSTRAINTS) flow/eco.tcl flow/extract.tcl flow/port_buffers.tcl $(LAYOUT_SETUP)
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/final.odb $(STAMPS)/eco.hash
	$(LAYOUT_RUN) flow/eco.tcl > $(LAYOUT_DIR)/8_eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/8_eco.log; exit 1)
	$(LOG_CHECK) $(LAYOUT_DIR)/8_eco.log
eco: $(LAYOUT_DIR)/eco.odb

# GDS, from the kit's layouts of the cells and SRAMs
PYTHON_EXE ?= python3
SIGNOFF_DEF := $(LAYOUT_DIR)/eco.def
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(PLATFORM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(PLATFORM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
KIT_GDS := $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(KIT)/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(KIT)/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
INPUTS_gds := $(SIGNOFF_DEF) flow/def2gds.py $(LAYOUT_LEFS) $(KIT_GDS)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/eco.odb $(STAMPS)/gds.hash
	$(PYTHON_EXE) flow/def2gds.py $(SIGNOFF_DEF) $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) > $(LAYOUT_DIR)/9_gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/9_gds.log; exit 1)
gds: $(LAYOUT_DIR)/final.gds

# Picture of the final layout, without the supply grid
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/eco.odb scripts/layout_image.tcl
	DEF=$(SIGNOFF_DEF) IMAGE=$@ IMAGE_WIDTH=1000 HIDE_SUPPLIES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/final_image.log 2>&1
image: $(LAYOUT_DIR)/final.png

# Picture of the clock nets' routes alone
$(LAYOUT_DIR)/clocks.png: $(LAYOUT_DIR)/eco.odb scripts/layout_image.tcl
	DEF=$(SIGNOFF_DEF) IMAGE=$@ IMAGE_WIDTH=1000 CLOCKS_ONLY=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/clocks_image.log 2>&1
clock-image: $(LAYOUT_DIR)/clocks.png

# Metal-only change on the signed-off layout, from a patch description under
# eco/: spares connected, the changed nets routed with every other wire held,
# then the database, netlist, extraction, GDS and a sign-off configuration
# with a frozen check against the base, all in the patch's own folder
ECO_PATCH ?= eco/trial.toml
ECO_NAME = $(basename $(notdir $(ECO_PATCH)))
ECO_LAYOUT = $(BUILD)/metal_eco/$(ECO_NAME)
ECO_SETTINGS = $(ECO_LAYOUT)/sibuyan_scb_$(ECO_NAME).toml
.PHONY: metal-eco metal-eco-signoff
metal-eco: $(LAYOUT_DIR)/eco.odb $(ECO_PATCH)
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)/reports
	ECO_BASE=$(SIGNOFF_DEF) ECO_DIR=$(ECO_LAYOUT) ECO_NAME=$(ECO_NAME) ECO_PATCH=$(ECO_PATCH) \
	  $(LAYOUT_RUN) flow/metal_eco.tcl > $(ECO_LAYOUT)/1_route_changes.log 2>&1 || (tail -20 $(ECO_LAYOUT)/1_route_changes.log; exit 1)
	$(LOG_CHECK) $(ECO_LAYOUT)/1_route_changes.log
	python3 scripts/splice_routes.py $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed_changes.def \
	  $(ECO_LAYOUT)/changed_nets.txt --out $(ECO_LAYOUT)/spliced.def
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_LAYOUT) ECO_PATCH=$(ECO_PATCH) \
	  $(LAYOUT_RUN) flow/metal_eco_finish.tcl > $(ECO_LAYOUT)/2_finish.log 2>&1 || (tail -20 $(ECO_LAYOUT)/2_finish.log; exit 1)
	$(LOG_CHECK) $(ECO_LAYOUT)/2_finish.log
	$(PYTHON_EXE) flow/def2gds.py $(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/final.gds $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS),--gds $(gds)) > $(ECO_LAYOUT)/3_gds.log 2>&1 || (tail -20 $(ECO_LAYOUT)/3_gds.log; exit 1)
	python3 scripts/eco_config.py $(SIGNOFF_SETTINGS) --patch $(ECO_PATCH) --used $(ECO_LAYOUT)/used_spares.txt \
	  --layout '$$build/metal_eco/$(ECO_NAME)' --out $(ECO_SETTINGS) $(ECO_CONFIG_FLAGS)
	python3 scripts/spare_check.py --spares flow/spares.toml --clusters flow/spare_clusters.toml \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(ECO_LAYOUT)/eco.def --allow-used --per-type-radius $(SPARE_REACH_UM) --report $(ECO_LAYOUT)/reports/eco_spares.txt
	$(CONTACT_CHECK) $(SIGNOFF_DEF) $(ECO_LAYOUT)/eco.def > $(ECO_LAYOUT)/reports/eco_contacts.txt || \
	  (tail -5 $(ECO_LAYOUT)/reports/eco_contacts.txt; exit 1)
	tail -2 $(ECO_LAYOUT)/reports/eco_contacts.txt

# The frozen check cannot hold li1 (the specification, Spare cells), so the
# stage checks that every contact it adds or removes lies on an li1 pin of
# its net and that no li1 wire changed. The check must fail on a copy of the
# patched DEF with one contact of a new net moved 1 um east, off its pin, and
# on a copy with one moved onto the nearest contact of a net that shares no
# cell with it, on another net's pin.
CONTACT_CHECK = python3 scripts/contact_check.py $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
CONTACT_FAULT_DIR = $(ECO_LAYOUT)/contact_fault
.PHONY: metal-eco-contacts-fault
metal-eco-contacts-fault:
	rm -rf $(CONTACT_FAULT_DIR) && mkdir -p $(CONTACT_FAULT_DIR)
	awk '/^ *- / { in_new = ($$2 ~ /^eco_/) } \
	  in_new && !moved && match($$0, /\( [0-9]+ [0-9]+ \) L1M1_PR/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " word[2] + 1000 " " word[3] " ) " word[5] substr($$0, RSTART + RLENGTH); \
	    moved = 1 } \
	  { print }' $(ECO_LAYOUT)/eco.def > $(CONTACT_FAULT_DIR)/moved.def
	! cmp -s $(ECO_LAYOUT)/eco.def $(CONTACT_FAULT_DIR)/moved.def
	! $(CONTACT_CHECK) $(SIGNOFF_DEF) $(CONTACT_FAULT_DIR)/moved.def > $(CONTACT_FAULT_DIR)/moved.log 2>&1
	grep 'FAIL new contact L1M1_PR.* is not on an li1 pin of its net' $(CONTACT_FAULT_DIR)/moved.log
	awk 'FNR == 1 { pass++ } /^NETS / { in_nets = 1 } /^END NETS/ { in_nets = 0 } \
	  in_nets && $$1 == "-" { net = $$2; routing = 0; shared = 0 } \
	  pass < 3 && in_nets && !routing { for (i = 1; i <= NF && !routing; i++) \
	    if ($$i == "+") routing = 1; \
	    else if ($$i == "(" && pass == 1 && eco == "" && net ~ /^eco_/) member[net, $$(i + 1)] = 1; \
	    else if ($$i == "(" && pass == 2 && (eco, $$(i + 1)) in member) shared = 1 } \
	  pass == 1 && in_nets && eco == "" && net ~ /^eco_/ && match($$0, /\( [0-9]+ [0-9]+ \) L1M1_PR( |$$)/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); eco = net; x = word[2]; y = word[3] } \
	  pass == 2 && in_nets && net != eco && !shared && match($$0, /\( [0-9]+ [0-9]+ \) L1M1_PR( |$$)/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); distance = (word[2] - x) ^ 2 + (word[3] - y) ^ 2; \
	    if (distance > 0 && (best == "" || distance < best)) { best = distance; to_x = word[2]; to_y = word[3] } } \
	  pass == 3 && in_nets && net == eco && !moved && index($$0, "( " x " " y " ) L1M1_PR") { \
	    sub("\\( " x " " y " \\) L1M1_PR", "( " to_x " " to_y " ) L1M1_PR"); moved = 1 } \
	  pass == 3 { print }' $(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/eco.def > $(CONTACT_FAULT_DIR)/foreign.def
	! cmp -s $(ECO_LAYOUT)/eco.def $(CONTACT_FAULT_DIR)/foreign.def
	! $(CONTACT_CHECK) $(SIGNOFF_DEF) $(CONTACT_FAULT_DIR)/foreign.def > $(CONTACT_FAULT_DIR)/foreign.log 2>&1
	grep 'FAIL new contact L1M1_PR of eco_.* is not on an li1 pin of its net but on li1 pin [^ ]* of ' $(CONTACT_FAULT_DIR)/foreign.log
	$(CONTACT_CHECK) $(SIGNOFF_DEF) $(ECO_LAYOUT)/eco.def > $(CONTACT_FAULT_DIR)/clean.log 2>&1 || \
	  (tail -5 $(CONTACT_FAULT_DIR)/clean.log; exit 1)
	tail -1 $(CONTACT_FAULT_DIR)/clean.log

# The whole sign-off on the patched layout, with its own configuration
metal-eco-signoff:
	signoff run $(ECO_SETTINGS) -D build=$(BUILD) --out $(BUILD)/signoff/sibuyan_scb_$(ECO_NAME) $(SIGNOFF_FLAGS)

# A functional patch names a change of the RTL (rtl_patch, a unified diff
# from the project's root). The changed RTL is synthesized as the release
# was, the logic that differs is found against the base layout and mapped
# onto the spares' types, and the stage above connects it. The patched
# netlist is then proven equal to the changed RTL.
ECO_FUNCTION = $(BUILD)/metal_eco/function_$(ECO_NAME)
ECO_RTL_FILES = $(addprefix $(ECO_FUNCTION)/,$(RTL_FILES))
SPARE_LOGIC_CELLS = $(shell python3 -c "import tomllib; print(' '.join(cell for cell in tomllib.load(open('flow/spares.toml', 'rb'))['mix'] \
  if not any(kind in cell for kind in ('dfrtp', 'diode', 'dlygate'))))")
ECO_LEFS = $(foreach lef,$(filter %.lef,$(LAYOUT_LEFS)),--lef $(lef))
.PHONY: metal-eco-function metal-eco-sources metal-eco-equiv metal-eco-equiv-fault
# The changed sources alone (RTL, and model and testbench where the patch
# names them), with their design description, for the function checks
metal-eco-sources: $(ECO_PATCH)
	mkdir -p $(ECO_FUNCTION)
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_FUNCTION)

metal-eco-function: $(LAYOUT_DIR)/eco.odb $(ECO_PATCH)
	rm -rf $(ECO_FUNCTION) && mkdir -p $(ECO_FUNCTION)/synth
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_FUNCTION)
	$(SYNTH_RUN) $(PLATFORM_DIR) $(ECO_FUNCTION)/synth $(THREADS) $(ECO_RTL_FILES) > $(ECO_FUNCTION)/synth/synth.log 2>&1 \
	  || (tail -20 $(ECO_FUNCTION)/synth/synth.log; exit 1)
	$(LOG_CHECK) $(ECO_FUNCTION)/synth/synth.log
	python3 scripts/eco_function.py cones --base $(SIGNOFF_DEF) --netlist $(ECO_FUNCTION)/synth/sibuyan_scb.synth.v \
	  --lib $(SLOW_LIB) $(ECO_LEFS) --out $(ECO_FUNCTION) | tee $(ECO_FUNCTION)/cones.log
	$(ECO_CONE_RUN) $(ECO_FUNCTION)/cone.v $(ECO_FUNCTION)/mapped.v $(SLOW_LIB) $(SPARE_LOGIC_CELLS) > $(ECO_FUNCTION)/mapped.log 2>&1 \
	  || (tail -20 $(ECO_FUNCTION)/mapped.log; exit 1)
	$(LOG_CHECK) $(ECO_FUNCTION)/mapped.log
	python3 scripts/eco_function.py spares --base $(SIGNOFF_DEF) $(ECO_LEFS) --cone $(ECO_FUNCTION)/cone.json \
	  --mapped $(ECO_FUNCTION)/mapped.v --patch $(ECO_PATCH) --out $(ECO_FUNCTION)/$(ECO_NAME).toml | tee $(ECO_FUNCTION)/spares.log
	$(MAKE) metal-eco ECO_PATCH=$(ECO_FUNCTION)/$(ECO_NAME).toml \
	  ECO_CONFIG_FLAGS="--design $(ECO_FUNCTION)/design.json --synth $(ECO_FUNCTION)/synth/sibuyan_scb.synth.v \
	  --patched-views --targets $(ECO_PATCH) $(ECO_VIEWS_FLAGS)"
	$(MAKE) metal-eco-equiv ECO_PATCH=$(ECO_PATCH) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_FUNCTION)/synth

ECO_EQUIV_NETLIST = $(ECO_LAYOUT)/eco.v
ECO_EQUIV_DIR = $(realpath $(BUILD))/metal_eco/equiv_$(ECO_NAME)
metal-eco-equiv:
	$(call equivalence,$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_DIR),$(EQUIV_AFTER_RESET))

# The same check must find the base's own netlist unequal to the changed RTL
ECO_EQUIV_FAULT_DIR = $(realpath $(BUILD))/metal_eco/equiv_$(ECO_NAME)_fault
metal-eco-equiv-fault:
	test -d $(ECO_FUNCTION)/synth || { echo "run make metal-eco-function ECO_PATCH=$(ECO_PATCH) first"; exit 1; }
	! $(MAKE) metal-eco-equiv ECO_PATCH=$(ECO_PATCH) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_FUNCTION)/synth \
	  ECO_EQUIV_NETLIST=$(LAYOUT_DIR)/eco.v ECO_EQUIV_DIR=$(ECO_EQUIV_FAULT_DIR) THREADS=$(THREADS)
	python3 -c "import json, sys; report = json.load(open('$(ECO_EQUIV_FAULT_DIR)/report.json')); \
	  print('equivalence on the base netlist:', report['verdict'], report['exit_code']); \
	  sys.exit(0 if report['exit_code'] == 1 else 1)"

# Hand-off views: abstract, netlists and parasitics in one session, then
# each mode's constraints, and each mode's timing model at each corner, in a
# session of its own, and the checks of them all last. HANDOFF_RUN names the
# layout in the views' headers and in the flow set-up.
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_COMMITTED := sibuyan_scb.lef $(foreach corner,$(VIEW_CORNERS),sibuyan_scb__$(corner).lib sibuyan_scb_shift__$(corner).lib)
HANDOFF_RUN ?= run 95
.PHONY: views-commit views-check-fault flow-setup rc-parts estimate-fit

# VIEWS_SOURCE names another layout folder, such as a patched layout's.
# $(call view_session,LOG,VARIABLES)
VIEWS_SOURCE ?= $(LAYOUT_DIR)
view_session = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_SOURCE)/eco.odb VIEWS_RUN='$(HANDOFF_RUN)' $(2) \
  $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

.PHONY: views-of-layout
views: $(LAYOUT_DIR)/eco.odb views-of-layout
views-of-layout:
	test -f $(VIEWS_SOURCE)/eco.odb
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints
	$(call view_session,views_abstract,VIEW=abstract)
	$(foreach mode,$(VIEW_MODES),$(call view_session,views_$(mode),VIEW=sdc MODE=$(mode));)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,views_$(mode)_$(corner),VIEW=model MODE=$(mode) CORNER=$(corner));))
	$(call view_session,views_check,VIEW=check)
	$(LOG_CHECK) $(VIEWS_DIR)/views_*.log
	cp constraints/*.sdc $(VIEWS_DIR)/constraints/

# The abstract and the timing models of the layout are committed in views/
# as built
views-commit: views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/

# The checks must fail on a copy of the views in which the fast model's
# core clock is no clock, the slow shift model bears the functional model's
# library name, the shift constraints hold an exception with -to that the
# integration notes do not list, the LEF's ground pin is a signal and one
# cell's power pin is on ground
VIEWS_FAULT_DIR = $(CHECKS_DIR)/views_fault
views-check-fault:
	rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	ln -s $(abspath $(filter-out %/sibuyan_scb.shift.model.sdc,$(wildcard $(VIEWS_DIR)/sibuyan_scb*.spef \
	  $(VIEWS_DIR)/sibuyan_scb*.sdc $(VIEWS_DIR)/sibuyan_scb.v))) $(VIEWS_FAULT_DIR)/
	cp $(VIEWS_DIR)/sibuyan_scb__ss_100C_1v60.lib $(VIEWS_DIR)/sibuyan_scb__tt_025C_1v80.lib \
	  $(VIEWS_DIR)/sibuyan_scb_shift__tt_025C_1v80.lib $(VIEWS_DIR)/sibuyan_scb_shift__ff_n40C_1v95.lib $(VIEWS_FAULT_DIR)/
	awk '/pin\("clk_core"\)/ { inside = 1 } inside && /clock : true;/ { inside = 0; next } { print }' \
	  $(VIEWS_DIR)/sibuyan_scb__ff_n40C_1v95.lib > $(VIEWS_FAULT_DIR)/sibuyan_scb__ff_n40C_1v95.lib
	sed 's/^library (sibuyan_scb_shift__/library (sibuyan_scb__/' $(VIEWS_DIR)/sibuyan_scb_shift__ss_100C_1v60.lib \
	  > $(VIEWS_FAULT_DIR)/sibuyan_scb_shift__ss_100C_1v60.lib
	{ cat $(VIEWS_DIR)/sibuyan_scb.shift.model.sdc; echo 'set_multicycle_path 2 -setup -to [get_clocks {clk_core}]'; } \
	  > $(VIEWS_FAULT_DIR)/sibuyan_scb.shift.model.sdc
	sed '/^  PIN VSS/,/^  END VSS/ s/USE GROUND/USE SIGNAL/' $(VIEWS_DIR)/sibuyan_scb.lef > $(VIEWS_FAULT_DIR)/sibuyan_scb.lef
	sed '0,/\.VPWR(VDD)/ s/\.VPWR(VDD)/.VPWR(VSS)/' $(VIEWS_DIR)/sibuyan_scb.pg.v > $(VIEWS_FAULT_DIR)/sibuyan_scb.pg.v
	! VIEWS_DIR=$(VIEWS_FAULT_DIR) VIEWS_LAYOUT=$(LAYOUT_DIR)/eco.odb VIEWS_RUN='$(HANDOFF_RUN)' VIEW=check \
	  $(LAYOUT_RUN) flow/views.tcl > $(VIEWS_FAULT_DIR)/views_check.log 2>&1
	grep 'FAULT .*clk_core is not a clock pin' $(VIEWS_FAULT_DIR)/views_check.log
	grep 'FAULT .*sibuyan_scb_shift__ss_100C_1v60.lib: library sibuyan_scb__ss_100C_1v60$$' $(VIEWS_FAULT_DIR)/views_check.log
	grep "FAULT .*shift.model.sdc: the models drop 'set_multicycle_path" $(VIEWS_FAULT_DIR)/views_check.log
	grep 'FAULT LEF supply pin VSS has USE SIGNAL' $(VIEWS_FAULT_DIR)/views_check.log
	grep 'FAULT LVS netlist: VPWR on VSS' $(VIEWS_FAULT_DIR)/views_check.log

# Power feed points of sign-off, at both ends of every met5 strap, stand in
# the power settings that both speed grades' configurations include, as
# lines generated from the final DEF. The check
# generates them afresh and fails where the settings differ, so sign-off
# cannot start with the points of an earlier die.
SIGNOFF_SETTINGS := signoff/sibuyan_scb.toml
POWER_SETTINGS := signoff/sibuyan_scb.shared.toml
POWER_SOURCES_DIR = $(CHECKS_DIR)/power_sources
.PHONY: power-sources power-sources-check power-sources-fault
power-sources: $(LAYOUT_DIR)/eco.odb
	python3 scripts/power_sources.py $(SIGNOFF_DEF) --run '$(HANDOFF_RUN)' --update $(POWER_SETTINGS)

power-sources-check: $(LAYOUT_DIR)/eco.odb
	mkdir -p $(POWER_SOURCES_DIR)
	python3 scripts/power_sources.py $(SIGNOFF_DEF) --run '$(HANDOFF_RUN)' \
	  --out $(POWER_SOURCES_DIR)/sources.toml --check $(POWER_SETTINGS)

# The same check must fail on a copy of the DEF with the die and its straps
# 10 um further east, and on a copy of the settings with one VDD point moved
POWER_FAULT_DIR = $(CHECKS_DIR)/power_sources_fault
power-sources-fault: $(LAYOUT_DIR)/eco.odb
	rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	awk '/^DIEAREA |met5 [0-9]+ \+ SHAPE STRIPE / { for (i = 1; i < NF; i++) if ($$i == "(" && $$(i + 1) != "*") $$(i + 1) += 10000 } { print }' \
	  $(SIGNOFF_DEF) > $(POWER_FAULT_DIR)/moved.def
	! python3 scripts/power_sources.py $(POWER_FAULT_DIR)/moved.def --run '$(HANDOFF_RUN)' \
	  --check $(POWER_SETTINGS) > $(POWER_FAULT_DIR)/moved.log 2>&1
	grep 'FAIL sources.VDD differs at [0-9]* of [0-9]* points' $(POWER_FAULT_DIR)/moved.log
	sed -E '0,/^sources\.VDD = \[\["met5", / s//&1/' $(POWER_SETTINGS) > $(POWER_FAULT_DIR)/shifted.toml
	! cmp -s $(POWER_SETTINGS) $(POWER_FAULT_DIR)/shifted.toml
	! python3 scripts/power_sources.py $(SIGNOFF_DEF) --run '$(HANDOFF_RUN)' \
	  --check $(POWER_FAULT_DIR)/shifted.toml > $(POWER_FAULT_DIR)/shifted.log 2>&1
	grep 'FAIL sources.VDD differs at 1 of [0-9]* points' $(POWER_FAULT_DIR)/shifted.log

# Set-up for the next blocks: cell lists, estimate tables and stage margins,
# from the kit and this block's last run. RC_FITTED_ON names the layout that
# the estimate tables were fitted on, where their own header does not.
FLOW_SETUP_DIR := $(BUILD)/flow_setup
RC_FITTED_ON ?=
flow-setup: $(PLATFORM_DIR)/done $(LAYOUT_DIR)/eco.odb
	python3 scripts/flow_setup.py --platform $(PLATFORM_DIR) --reports $(LAYOUT_DIR)/reports --run '$(HANDOFF_RUN)' \
	  --rc-fitted-on '$(RC_FITTED_ON)' --out $(FLOW_SETUP_DIR)

# Everything from synthesis to GDS, then sign-off and the project's own checks
# The whole sign-off run, then the project's own checks on the signed-off
# netlist. Every check runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan spare-check equiv equiv-placed equiv-final scan-sim xprop-sim idle-power rc-correlation stage-margins antenna-check hold-classes clock-levels hold-need
SIGNOFF_FLAGS ?=
signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png views power-sources-check
	status=0; \
	signoff run signoff/sibuyan_scb.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sibuyan_scb || status=1; \
	$(MAKE) -k SIM_NETLIST=$(LAYOUT_DIR)/eco.v $(OWN_CHECKS) || status=1; \
	exit $$status

# Timing, electrical and clock checks of sign-off alone, between layouts
signoff-slack: $(LAYOUT_DIR)/final.gds
	signoff run signoff/sibuyan_scb.toml -D build=$(BUILD) --only slack,electrical,clocks --out $(BUILD)/signoff_slack

# Synthesis through global placement, as CI runs it
ci-flow: global-place

# Antennas of the final layout in OpenROAD's checker, which judges every
# macro pin against its own segment as sign-off does. The router's own check
# passed nets into SRAM pins that sign-off failed.
.PHONY: antenna-check antenna-check-fault hold-classes
ANTENNA_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(PLATFORM_DIR)/lef/*.lef)
antenna-check: $(LAYOUT_DIR)/eco.odb
	DEF=$(SIGNOFF_DEF) LEFS='$(ANTENNA_LEFS)' REPORT=$(LAYOUT_DIR)/reports/eco_antenna_check.txt \
	  openroad -no_splash -exit scripts/antenna_check.tcl > $(LAYOUT_DIR)/antenna_check.log 2>&1 || \
	  (tail -3 $(LAYOUT_DIR)/antenna_check.log; exit 1)
	tail -1 $(LAYOUT_DIR)/antenna_check.log

# The same check must fail on the same layout read with SRAM LEFs that give
# every input pin a fortieth of its gate area
ANTENNA_FAULT_DIR = $(CHECKS_DIR)/antenna_fault
antenna-check-fault: $(LAYOUT_DIR)/eco.odb
	rm -rf $(ANTENNA_FAULT_DIR) && mkdir -p $(ANTENNA_FAULT_DIR)
	$(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef),sed 's/ANTENNAGATEAREA 0.06 ;/ANTENNAGATEAREA 0.0015 ;/' $(lef) > $(ANTENNA_FAULT_DIR)/$(notdir $(lef));)
	! DEF=$(SIGNOFF_DEF) REPORT=$(ANTENNA_FAULT_DIR)/report.txt \
	  LEFS="$(wordlist 1,2,$(ANTENNA_LEFS)) $$(ls $(ANTENNA_FAULT_DIR)/*.lef)" \
	  openroad -no_splash -exit scripts/antenna_check.tcl > $(ANTENNA_FAULT_DIR)/check.log 2>&1
	grep -E '^antenna check: [1-9][0-9]* nets break' $(ANTENNA_FAULT_DIR)/check.log

# Core clock arrival by level of the tree, and each chain input's hold need
# by its parts, on the final layout and its extraction
.PHONY: clock-levels hold-need
FINAL_TIMING = LAYOUT=$(LAYOUT_DIR)/eco.odb SPEF_SLOW=$(LAYOUT_DIR)/eco_slow.spef SPEF_FAST=$(LAYOUT_DIR)/eco_fast.spef
clock-levels: $(LAYOUT_DIR)/eco.odb
	$(FINAL_TIMING) REPORT=$(LAYOUT_DIR)/reports/clock_levels.txt $(LAYOUT_RUN) scripts/clock_levels.tcl \
	  > $(LAYOUT_DIR)/clock_levels.log 2>&1 || (tail -3 $(LAYOUT_DIR)/clock_levels.log; exit 1)
	cat $(LAYOUT_DIR)/reports/clock_levels.txt

hold-need: $(LAYOUT_DIR)/eco.odb
	$(FINAL_TIMING) REPORT=$(LAYOUT_DIR)/reports/hold_need.txt $(LAYOUT_RUN) scripts/hold_need.tcl \
	  > $(LAYOUT_DIR)/hold_need.log 2>&1 || (tail -3 $(LAYOUT_DIR)/hold_need.log; exit 1)
	tail -3 $(LAYOUT_DIR)/reports/hold_need.txt

# Hold buffers of the final netlist by path class
hold-classes: $(LAYOUT_DIR)/eco.v
	python3 scripts/hold_classes.py $(LAYOUT_DIR)/eco.v | tee $(LAYOUT_DIR)/reports/hold_classes.txt

# Spare cells on the placed and the signed-off layout: the mix and ties of
# every cluster, their FIXED status and the 200 um rule, and the area budget
# against the signed-off layout's cell area.
# SPARE_FLAGS=--allow-used once a metal-only change has connected spares.
SPARE_FLAGS ?=
# After a metal-only change every logic cell stays this near an unused spare
# of each type (the specification, Spare cells)
SPARE_REACH_UM := 575
SPARE_CHECK = python3 scripts/spare_check.py --spares flow/spares.toml --clusters flow/spare_clusters.toml \
  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
.PHONY: spare-check spare-check-fault
spare-check: $(LAYOUT_DIR)/3_4_placed.odb $(LAYOUT_DIR)/eco.odb
	status=0; \
	$(SPARE_CHECK) $(LAYOUT_DIR)/3_4_placed.def --no-budget --report $(LAYOUT_DIR)/reports/placed_spares.txt || status=1; \
	$(SPARE_CHECK) $(SIGNOFF_DEF) $(SPARE_FLAGS) --per-type-radius $(SPARE_REACH_UM) --report $(LAYOUT_DIR)/reports/eco_spares.txt || status=1; \
	exit $$status

# The same check must fail on a copy of the placed DEF without cluster c02,
# whose cells of the south edge no other cluster reaches, on a copy in which
# one spare nand2_1 of c12 is a nand2_2, and on a copy of the routed DEF in
# which the mux2_1 of clusters c00, c01, c02 and c11 counts as used, which
# leaves logic cells beyond the reach of an unused mux2_1
SPARE_FAULT_DIR = $(CHECKS_DIR)/spare_fault
spare-check-fault: $(LAYOUT_DIR)/3_4_placed.odb $(LAYOUT_DIR)/eco.odb
	rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	awk -v gone=spare_c02_ 'FNR == NR { if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
	    if ($$1 == "-" && index($$2, gone) == 1) removed[section]++; next } \
	  $$1 == "COMPONENTS" || $$1 == "NETS" { $$2 -= removed[$$1] } \
	  $$1 == "-" && index($$2, gone) == 1 { drop = 1 } \
	  drop { if (/;[ \t]*$$/) drop = 0; next } \
	  { gsub("\\( " gone "[0-9a-z]+ [A-Z_0-9]+ \\)", ""); print }' \
	  $(LAYOUT_DIR)/3_4_placed.def $(LAYOUT_DIR)/3_4_placed.def > $(SPARE_FAULT_DIR)/gap.def
	! grep -q 'spare_c02_' $(SPARE_FAULT_DIR)/gap.def
	! $(SPARE_CHECK) $(SPARE_FAULT_DIR)/gap.def --no-budget > $(SPARE_FAULT_DIR)/gap.log 2>&1
	grep 'FAIL cluster c02 has no cells' $(SPARE_FAULT_DIR)/gap.log
	grep 'FAIL distance: [0-9]* logic cells beyond 200 um' $(SPARE_FAULT_DIR)/gap.log
	sed -E '0,/^( *- spare_c12_[0-9]+ sky130_fd_sc_hd__)nand2_1 / s//\1nand2_2 /' \
	  $(LAYOUT_DIR)/3_4_placed.def > $(SPARE_FAULT_DIR)/resized.def
	! cmp -s $(LAYOUT_DIR)/3_4_placed.def $(SPARE_FAULT_DIR)/resized.def
	! $(SPARE_CHECK) $(SPARE_FAULT_DIR)/resized.def --no-budget > $(SPARE_FAULT_DIR)/resized.log 2>&1
	grep 'FAIL cluster c12 mix: 1 nand2_2 over, 1 nand2_1 short' $(SPARE_FAULT_DIR)/resized.log
	sed -E 's/ \( spare_c(00|01|02|11)_10 S \)//; s/^( *- spare_c(00|01|02|11)_hi )/\1( spare_c\2_10 S ) /' \
	  $(SIGNOFF_DEF) > $(SPARE_FAULT_DIR)/mux_used.def
	test $$(grep -c '^ *- spare_c[0-9]*_hi ( spare_c[0-9]*_10 S )' $(SPARE_FAULT_DIR)/mux_used.def) -eq 4
	! $(SPARE_CHECK) $(SPARE_FAULT_DIR)/mux_used.def --allow-used --per-type-radius $(SPARE_REACH_UM) > $(SPARE_FAULT_DIR)/mux_used.log 2>&1
	grep 'FAIL reach: [0-9]* logic cells beyond $(SPARE_REACH_UM) um of an unused mux2_1' $(SPARE_FAULT_DIR)/mux_used.log

check-floorplan: $(LAYOUT_DIR)/3_4_placed.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/3_4_placed.def --settings flow/floorplan.toml \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef),--lef $(lef))

# The equivalence checker refuses paths through links, so it runs in the
# build folder's real path.
EQUIV_DIR = $(realpath $(BUILD))/equiv
equiv: $(LAYOUT_DIR)/3_2_scan.odb
	$(call equivalence,$(LAYOUT_DIR)/3_2_scan.v,$(EQUIV_DIR))

# The placed netlist, with the placement repairs and the spare cells
$(LAYOUT_DIR)/3_4_placed.v: $(LAYOUT_DIR)/3_4_placed.odb flow/netlist.tcl
	NETLIST_DB=$(LAYOUT_DIR)/3_4_placed.odb NETLIST_OUT=$@ $(LAYOUT_RUN) flow/netlist.tcl \
	  > $(LAYOUT_DIR)/3_4_netlist.log 2>&1 || (tail -5 $(LAYOUT_DIR)/3_4_netlist.log; exit 1)
equiv-placed: $(LAYOUT_DIR)/3_4_placed.v
	$(call equivalence,$(LAYOUT_DIR)/3_4_placed.v,$(EQUIV_DIR)_placed)

# The routed netlist, with the clock tree's gate copies and the repairs,
# against the same reference
equiv-final: $(LAYOUT_DIR)/eco.v
	$(call equivalence,$(LAYOUT_DIR)/eco.v,$(EQUIV_DIR)_final,$(EQUIV_AFTER_RESET))

early: $(LAYOUT_DIR)/3_4_placed.odb
	signoff run signoff/sibuyan_scb.toml -D build=$(BUILD) --early $(LAYOUT_DIR)/3_4_placed.def --out $(BUILD)/signoff_early

# Reference model tests
model-test:
	python3 -m unittest discover -s model

# Function checks of the sign-off command on the RTL and testbench
# of both speed grades, each at its own core period
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function:
	signoff run signoff/sibuyan_scb.toml -D build=$(BUILD) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function
	signoff run signoff/sibuyan_scb_100.toml -D build=$(BUILD) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function_100

# Every landing: model, function checks, flow through placement with its
# checks, equivalence of the stitched netlist and the early sign-off run
ci: model-test function place check-floorplan equiv early

# Gate-level checks in the simulator, on the stitched netlist unless
# SIM_NETLIST names another (the signed-off one is $(LAYOUT_DIR)/eco.v)
SIM_NETLIST ?= $(LAYOUT_DIR)/3_2_scan.v
CHECKS_DIR := $(BUILD)/checks
.PHONY: scan-sim scan-sim-fault xprop-sim xprop-sim-fault
$(LAYOUT_DIR)/3_2_scan.v: $(LAYOUT_DIR)/3_2_scan.odb ;
$(LAYOUT_DIR)/eco.v: $(LAYOUT_DIR)/eco.odb ;

# Shift through every scan chain
scan-sim: $(SIM_NETLIST)
	python3 scripts/scan_sim.py $(SIM_NETLIST) --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/scan

# The same check must fail on a copy with the scan inputs of chains 3 and 4
# swapped
SWAPPED_NETLIST := $(CHECKS_DIR)/scan_fault/swapped.v
scan-sim-fault: $(SIM_NETLIST)
	mkdir -p $(dir $(SWAPPED_NETLIST))
	sed -e 's/(dft_si\[3\])/(dft_si_swap)/g' -e 's/(dft_si\[4\])/(dft_si[3])/g' -e 's/(dft_si_swap)/(dft_si[4])/g' \
	  $(SIM_NETLIST) > $(SWAPPED_NETLIST)
	! cmp -s $(SIM_NETLIST) $(SWAPPED_NETLIST)
	python3 scripts/scan_sim.py $(SWAPPED_NETLIST) --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/scan_fault --expect-failure

# No unknown control output after both resets, on the RTL and the netlist.
# The sources carry metal revision 1's function (release 1.5), so ID reads
# revision 1.
METAL_REVISION := 1
xprop-sim: $(SIM_NETLIST)
	python3 scripts/xprop_sim.py --metal-revision $(METAL_REVISION) --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/xprop_rtl
	python3 scripts/xprop_sim.py $(SIM_NETLIST) --metal-revision $(METAL_REVISION) --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/xprop_netlist

# The same check must fail when neither reset is applied
xprop-sim-fault: $(SIM_NETLIST)
	python3 scripts/xprop_sim.py --metal-revision $(METAL_REVISION) --reset-ns 0 --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/xprop_fault_rtl --expect-failure
	python3 scripts/xprop_sim.py $(SIM_NETLIST) --metal-revision $(METAL_REVISION) --reset-ns 0 --simulator '$(SIM_RUN)' --out $(CHECKS_DIR)/xprop_fault_netlist --expect-failure

# Timed simulation of the receive FIFO with link reset falls swept across a
# link clock edge, or of the transmit FIFO (TIMED_UNIT=tx) with write_valid
# and core_run falls swept across a core clock edge, on one revision of its
# RTL (a commit, or worktree). It fails when a stale word is read. Each
# revision has its own bench wrapper, scripts/timed_fifo_REVISION.sv or
# scripts/timed_fifo_tx_REVISION.sv.
TIMED_UNIT ?= rx
TIMED_REVISION ?= c572c29
TIMED_WRAPPER ?=
TIMED_RESET_PORT ?=
TIMED_DIR ?= $(BUILD)/timed_fifo/$(if $(filter tx,$(TIMED_UNIT)),tx_)$(TIMED_REVISION)
.PHONY: timed-fifo timed-fifo-check
timed-fifo: $(PLATFORM_DIR)/done
	python3 scripts/timed_fifo_sim.py --unit $(TIMED_UNIT) --revision $(TIMED_REVISION) --platform $(PLATFORM_DIR) \
	  --threads 4 --corners ss tt ff --synthesis '$(UNIT_SYNTH_RUN)' --simulator '$(TIMED_SIM_RUN)' --out $(TIMED_DIR) \
	  $(if $(TIMED_WRAPPER),--wrapper $(TIMED_WRAPPER)) $(if $(TIMED_RESET_PORT),--reset-port '$(TIMED_RESET_PORT)')

# Both FIFOs before the repair of the reset races (commit c572c29), which must
# read stale words (exit 1), and as they are now, which must read none: the
# receive FIFO with a link reset and with a core reset swept, the transmit
# FIFO with the core reset's clear of write_valid and core_run swept
TIMED_CHECK_DIR = $(BUILD)/timed_fifo/check
timed-fifo-check: $(PLATFORM_DIR)/done
	rm -rf $(TIMED_CHECK_DIR)
	status=0; \
	$(MAKE) --no-print-directory timed-fifo TIMED_DIR=$(TIMED_CHECK_DIR)/rx_c572c29; \
	grep -q '^timed_fifo: FAILED: stale' $(TIMED_CHECK_DIR)/rx_c572c29/summary.txt || status=1; \
	$(MAKE) --no-print-directory timed-fifo TIMED_UNIT=tx TIMED_DIR=$(TIMED_CHECK_DIR)/tx_c572c29; \
	grep -q '^timed_fifo: FAILED: stale' $(TIMED_CHECK_DIR)/tx_c572c29/summary.txt || status=1; \
	$(MAKE) --no-print-directory timed-fifo TIMED_REVISION=worktree TIMED_WRAPPER=scripts/timed_fifo_link_reset.sv \
	  TIMED_RESET_PORT='link_rst_n link_ports_open' TIMED_DIR=$(TIMED_CHECK_DIR)/rx_link_reset || status=1; \
	$(MAKE) --no-print-directory timed-fifo TIMED_REVISION=worktree TIMED_WRAPPER=scripts/timed_fifo_core_reset.sv \
	  TIMED_RESET_PORT=link_open_next TIMED_DIR=$(TIMED_CHECK_DIR)/rx_core_reset || status=1; \
	$(MAKE) --no-print-directory timed-fifo TIMED_UNIT=tx TIMED_REVISION=worktree TIMED_WRAPPER=scripts/timed_fifo_tx_staged.sv \
	  TIMED_DIR=$(TIMED_CHECK_DIR)/tx_staged || status=1; \
	exit $$status

# Idle power, estimate correlation and stage margins. They read the layout in
# CHECKED_LAYOUT, the flow's own unless another folder is named.
CHECKED_LAYOUT ?= $(LAYOUT_DIR)
POWER_RC_DIR := $(BUILD)/power_rc
TYPICAL_LIB := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_DESIGN ?= design.json
POWER_INPUTS = $(CHECKED_LAYOUT)/eco.v $(CHECKED_LAYOUT)/eco_slow.spef --cell-lib $(TYPICAL_LIB) \
  $(foreach lib,$(SRAM_LIBS),--sram-lib $(lib)) --simulator '$(SIM_RUN)' --design $(POWER_DESIGN)
RC_ESTIMATES = $(CHECKED_LAYOUT)/5_grt_slow.spef $(CHECKED_LAYOUT)/5_grt_fast.spef
# The estimate is judged against the extraction of the routed database that
# it described, before the ECO, whose power recovery resizes about 1,500
# cells, routes 2,500 nets again and spends setup slack on purpose.
RC_INPUTS = $(CHECKED_LAYOUT)/5_grt.odb $(RC_ESTIMATES) $(CHECKED_LAYOUT)/final.odb
.PHONY: idle-power idle-power-fault power-breakdown stage-power rc-correlation rc-correlation-fault stage-margins stage-margins-fault

# Standard-cell power with the link idle against the workload, on the
# final netlist
idle-power:
	python3 scripts/idle_power.py $(POWER_INPUTS) --out $(POWER_RC_DIR)/idle_power

# The same check must fail with the limit set to 1%
idle-power-fault:
	python3 scripts/idle_power.py $(POWER_INPUTS) --limit 0.01 --out $(POWER_RC_DIR)/idle_power_fault --expect-failure

# Power and area by class of cell over the workload window of idle-power,
# which must have run first
power-breakdown:
	python3 scripts/power_breakdown.py $(CHECKED_LAYOUT)/eco.v $(CHECKED_LAYOUT)/eco_slow.spef --cell-lib $(TYPICAL_LIB) \
	  $(foreach lib,$(SRAM_LIBS),--sram-lib $(lib)) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --synth $(NETLIST) \
	  --stages $(foreach stage,3_4_placed 4_cts 5_grt final eco,$(CHECKED_LAYOUT)/$(stage).def) \
	  --window $(POWER_RC_DIR)/idle_power/workload --out $(POWER_RC_DIR)/breakdown

# Power of a layout stage on placement estimates, over a fixed activity
# window (by default the last idle-power run's workload), to compare trial
# trees at the clock tree stage
POWER_STAGE ?= 4_cts
POWER_WINDOW ?= $(POWER_RC_DIR)/idle_power/workload/window.vcd
stage-power:
	test -f $(POWER_WINDOW)
	POWER_CELL_LIB=$(TYPICAL_LIB) POWER_SCOPE=power_trace/bench/dut POWER_VCD=$(abspath $(POWER_WINDOW)) \
	  STAGE_LAYOUT=$(CHECKED_LAYOUT)/$(POWER_STAGE).odb $(LAYOUT_RUN) scripts/stage_power.tcl > $(POWER_RC_DIR)/stage_power.txt 2>&1
	grep -E '^(Sequential|Combinational|Clock|Total) ' $(POWER_RC_DIR)/stage_power.txt

# Capacitance and slack on global-route estimates against extraction
rc-correlation:
	python3 scripts/rc_correlation.py $(RC_INPUTS) $(CHECKED_LAYOUT)/routed_slow.spef $(CHECKED_LAYOUT)/routed_fast.spef \
	  --layout-run '$(LAYOUT_RUN)' --out $(POWER_RC_DIR)/rc_correlation

# The estimate error of each long net split into its causes
rc-parts:
	python3 scripts/rc_parts.py $(CHECKED_LAYOUT)/5_grt.odb $(CHECKED_LAYOUT)/eco.odb \
	  $(CHECKED_LAYOUT)/eco_slow.spef $(CHECKED_LAYOUT)/eco_fast.spef --estimates $(RC_ESTIMATES) \
	  --layout-run '$(LAYOUT_RUN)' --out $(POWER_RC_DIR)/rc_parts

# The correction of the global-route estimate, fitted on the checked layout
# against the plain estimate, with the routed database's extraction before
# the ECO as the target, as rc-correlation judges it
FIT_RUN ?= $(HANDOFF_RUN)
estimate-fit:
	ESTIMATE_FIT= python3 scripts/rc_parts.py $(CHECKED_LAYOUT)/5_grt.odb $(CHECKED_LAYOUT)/final.odb \
	  $(CHECKED_LAYOUT)/routed_slow.spef $(CHECKED_LAYOUT)/routed_fast.spef \
	  --layout-run '$(LAYOUT_RUN)' --out $(POWER_RC_DIR)/estimate_fit
	python3 scripts/fit_estimate.py $(POWER_RC_DIR)/estimate_fit --fit-run '$(FIT_RUN)' --write flow/estimate_fit.json

# The same check, with limits that the flow's layout meets, must fail on a
# copy of the extraction with every capacitance 1.5 times as large
SCALED_SPEF := $(POWER_RC_DIR)/rc_correlation_fault/scaled_slow.spef
rc-correlation-fault:
	mkdir -p $(dir $(SCALED_SPEF))
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.5 PF/' $(CHECKED_LAYOUT)/routed_slow.spef > $(SCALED_SPEF)
	! cmp -s $(CHECKED_LAYOUT)/routed_slow.spef $(SCALED_SPEF)
	python3 scripts/rc_correlation.py $(RC_INPUTS) $(SCALED_SPEF) $(CHECKED_LAYOUT)/routed_fast.spef --layout-run '$(LAYOUT_RUN)' \
	  --tolerance 0.3 --wns-limit 0.5 --out $(POWER_RC_DIR)/rc_correlation_fault --expect-failure

# The clock branch check of the global route stage must fail on a copy of
# the guides in which the first branch runs 2 mm further along met3
TRUNK_FAULT_DIR = $(CHECKS_DIR)/trunk_routes_fault
.PHONY: trunk-routes-fault
trunk-routes-fault: $(LAYOUT_DIR)/5_grt.odb
	rm -rf $(TRUNK_FAULT_DIR) && mkdir -p $(TRUNK_FAULT_DIR)
	awk 'detour && $$0 == "(" { print; print "0 0 2000000 6900 met3"; detour = 0; next } \
	  /^clock_branch_/ && !done { detour = 1; done = 1 } { print }' $(LAYOUT_DIR)/5_grt.guide > $(TRUNK_FAULT_DIR)/detour.guide
	! cmp -s $(LAYOUT_DIR)/5_grt.guide $(TRUNK_FAULT_DIR)/detour.guide
	! TRUNK_LAYOUT=$(LAYOUT_DIR)/5_grt.odb TRUNK_GUIDES=$(TRUNK_FAULT_DIR)/detour.guide TRUNK_REPORT=$(TRUNK_FAULT_DIR)/report.txt \
	  $(LAYOUT_RUN) scripts/trunk_routes.tcl > $(TRUNK_FAULT_DIR)/check.log 2>&1
	grep -q 'trunk routes: 1 clock branch nets detour' $(TRUNK_FAULT_DIR)/check.log
	TRUNK_LAYOUT=$(LAYOUT_DIR)/5_grt.odb TRUNK_GUIDES=$(LAYOUT_DIR)/5_grt.guide TRUNK_REPORT=$(TRUNK_FAULT_DIR)/clean.txt \
	  $(LAYOUT_RUN) scripts/trunk_routes.tcl > $(TRUNK_FAULT_DIR)/clean.log 2>&1

# Nets that the global route sends over its detour limit, against their
# routed lengths: the global route's own detours
.PHONY: route-detours
route-detours: $(LAYOUT_DIR)/final.odb
	DETOUR_LAYOUT=$(LAYOUT_DIR)/final.odb DETOUR_GUIDES=$(LAYOUT_DIR)/5_grt.guide DETOUR_REPORT=$(LAYOUT_DIR)/reports/route_detours.txt \
	  $(LAYOUT_RUN) scripts/route_detours.tcl > $(LAYOUT_DIR)/route_detours.log 2>&1 || (tail -3 $(LAYOUT_DIR)/route_detours.log; exit 1)
	grep '^route detours:' $(LAYOUT_DIR)/route_detours.log
	cat $(LAYOUT_DIR)/reports/route_detours.txt

# Each stage's setup margin against the slack lost at the next stage
stage-margins:
	python3 scripts/stage_margins.py $(CHECKED_LAYOUT)/reports

# The grt margin must be found short on copies of the reports with the
# routed slack 1 ns lower
SHORT_REPORTS := $(POWER_RC_DIR)/stage_margins_fault
stage-margins-fault:
	rm -rf $(SHORT_REPORTS) && mkdir -p $(SHORT_REPORTS)
	cp $(foreach stage,placed cts grt routed eco,$(CHECKED_LAYOUT)/reports/$(stage)_timing.txt) $(SHORT_REPORTS)/
	awk '$$1 == "slow:" { $$4 = sprintf("%.3f", $$4 - 1.0) } { print }' $(CHECKED_LAYOUT)/reports/routed_timing.txt \
	  > $(SHORT_REPORTS)/routed_timing.txt
	! cmp -s $(CHECKED_LAYOUT)/reports/routed_timing.txt $(SHORT_REPORTS)/routed_timing.txt
	python3 scripts/stage_margins.py $(SHORT_REPORTS) --expect-short grt

# Setup slack by path class on a placed or clock-tree database against
# FUNC_SDC at the slow corner: registers by unit, chain ports with the parts
# of their paths, SRAM reads, reset bounds, crossings and link ports
GRADE_STAGE ?= placed
GRADE_LAYOUT ?= $(LAYOUT_DIR)/$(if $(filter cts,$(GRADE_STAGE)),4_cts.odb,3_4_placed.odb)
GRADE_DIR ?= $(LAYOUT_DIR)/grade_paths
.PHONY: grade-paths
grade-paths:
	test -f $(GRADE_LAYOUT)
	mkdir -p $(GRADE_DIR)
	LAYOUT=$(GRADE_LAYOUT) REPORT=$(GRADE_DIR)/$(GRADE_STAGE)_paths.txt CLOCK_TREE=$(if $(filter cts,$(GRADE_STAGE)),1,0) \
	  $(LAYOUT_RUN) scripts/grade_paths.tcl > $(GRADE_DIR)/$(GRADE_STAGE).log 2>&1 || (tail -20 $(GRADE_DIR)/$(GRADE_STAGE).log; exit 1)
	$(LOG_CHECK) $(GRADE_DIR)/$(GRADE_STAGE).log
	python3 scripts/grade_paths.py $(GRADE_DIR)/$(GRADE_STAGE)_paths.txt --stage $(GRADE_STAGE) \
	  --out $(GRADE_DIR)/$(GRADE_STAGE)_summary.txt

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff_early \
	  $(VIEWS_DIR) $(BUILD)/signoff_slack
