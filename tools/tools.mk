# Commands of the tools behind each step; the Makefile names only these variables.

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesis: tools/synth.tcl PLATFORM_DIR OUT_DIR THREADS RTL_FILES..
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Logic of a functional metal-only patch mapped onto the spare types:
# tools/eco_cone.tcl CONE_V OUT_V LIBERTY CELLS..
ECO_CONE_RUN = $(SYNTHESIS) tools/eco_cone.tcl

# Layout: one script a step, with a fixed thread count so runs repeat. The
# hooks give the layout scripts' procedures that use the router's own options.
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# Logs of both: no constraint may match nothing
LOG_CHECK = python3 tools/log_check.py

# Simulation: compiled and run at once, in four states from X. The check
# scripts fill in {top} and {files}, a plain list of sources. Netlists run
# without the cells' specify blocks.
SIM_RUN = $(SIMULATOR) sim -nospecify --threads 2 --build-threads 2 --seed 1 --top {top} -f {files}

SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(PLATFORM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(PLATFORM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Equivalence of a netlist with scan against the RTL. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs in in/. The scan outputs come off both sides,
# and the scan enable is held low.
comma := ,
space := $(subst ,, )
quoted_list = '$(subst $(space),'$(comma) ',$(strip $(1)))'

# $(call equivalence,NETLIST,FOLDER[,JOB_LINES]). The routed netlist holds
# copies of the clock gates made by the clock tree stage, which the checker
# refuses unless told that registers may take them. Each copy's latch powers
# up on its own, so that netlist is compared from a reset (EQUIV_AFTER_RESET),
# after which the checker found no difference, in place of every power-up.
EQUIV_AFTER_RESET = "mode: reset" "reset: {rst_core_n: 0, rst_link_n: 0}" "reset_cycles: 1" "settle_on: two_clocks"
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top sibuyan_scb --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 --blackbox sky130_sram_1kbyte_1rw1r_32x256_8 \
	  --remove-port dft_so --findings $(2)/in/findings.txt -o $(2)/in/ref.v \
	  $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(abspath $(RTL_FILES))
	python3 scripts/drop_ports.py $(1) $(2)/in/net.v dft_so
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'sibuyan_scb'" \
	  "verilog_design2_top: 'sibuyan_scb'" \
	  "liberty_files: [$(call quoted_list,$(SLOW_LIB) $(realpath $(SRAM_LIBS)))]" \
	  $(if $(3),$(3),"mode: replace") \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_link']" \
	  "control_rule: off" \
	  "constants: {dft_se: 0}" \
	  "cloned_gates: allow" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml
endef

# Metal-only changes route with the router's own option that keeps the
# antenna cure to metal
export ECO_HOOKS := $(abspath tools/eco_hooks.tcl)

# Timed simulation of one unit: the unit synthesized alone
# (tools/synth_unit.tcl PLATFORM_DIR OUT_DIR THREADS TOP LIBERTY SDC RTL_FILES..),
# then run with the delays of an SDF file and the timing checks reported, not
# turned into X. The script fills in {top}, {files}, {include}, {scope},
# {sdf}, {checks} and {steps}.
UNIT_SYNTH_RUN = $(SYNTHESIS) tools/synth_unit.tcl
TIMED_SIM_RUN = $(SIMULATOR) sim --threads 1 --build-threads 1 --seed 1 --top {top} -I {include} \
  -sdf max:{scope}={sdf} -tchk_report {checks} -f {files} +steps={steps}
