# Synthesis of one module alone, for the timed unit simulations
# Called as: gatesyn tools/synth_unit.tcl PLATFORM_DIR OUT_DIR THREADS TOP LIBERTY SDC RTL_FILES..

lassign $argv platform_dir out_dir threads top liberty sdc
set rtl_files [lrange $argv 6 end]
set orfs_platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $threads

read_liberty $liberty
set_dont_use [split [string trim [read [open $platform_dir/dont_use_synth.txt]]] "\n"]

read_lef -tech $orfs_platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
source $platform_dir/rc_max.tcl

# Registers as in the full synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
link_design $top
set_dont_touch [get_cells -hierarchical u_cell]
read_sdc $sdc

synthesize
write_netlist -flat -paths $out_dir/$top.synth.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
