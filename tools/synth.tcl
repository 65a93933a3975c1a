# Synthesis of sibuyan_scb at the slow corner
# Called as: gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR THREADS RTL_FILES..

lassign $argv platform_dir out_dir threads
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set orfs_platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $threads

# Libraries: the first sets the time unit, the SRAM views come last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $platform_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $platform_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

set dont_use [split [string trim [read [open $platform_dir/dont_use_synth.txt]]] "\n"]
set_dont_use $dont_use

# Wires of the process, with the slow corner's values from the extraction rules
read_lef -tech $orfs_platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
source $platform_dir/rc_max.tcl

# Registers stay as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells, optimised across their borders, so that
# every cell of the flat netlist carries its unit's path.
set_keep_hierarchy -all -across

# The SRAMs' own models stand as black boxes, for their parameters
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_rtl -blackbox $macro $kit/sky130_sram_macros/verilog/$macro.v
}
read_rtl -top sibuyan_scb {*}$rtl_files
link_design sibuyan_scb

# The clock gates of the RTL stay, always-enabled ones included.
set_dont_touch [get_cells -hierarchical u_cell]

set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)]} { set func_sdc $::env(FUNC_SDC) }
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/sibuyan_scb.synth.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
