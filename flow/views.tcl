# Hand-off views of the routed block: abstract, netlist, parasitics and
# constraints with CORNER unset, one corner's timing model with CORNER set

source flow/setup.tcl
set views $::env(VIEWS_DIR)
set layout $::env(VIEWS_LAYOUT)
file mkdir $views
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set corner_lib [list \
  slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
array set corner_rules {slow max typical nom fast min}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

read_lef $orfs_platform/lef/sky130_fd_sc_hd.tlef
read_lef $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $corner_lib([expr {$corner eq "" ? "slow" : $corner}])
foreach lib $sram_libs { read_liberty $lib }
read_db $layout
set ::clock_tree_built 1

if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/sibuyan_scb.lef
  write_verilog $views/sibuyan_scb.v

  foreach name [array names corner_rules] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner_rules($name).calibre
    write_spef $views/sibuyan_scb.$name.spef
  }

  # Constraints of both modes as the layout sees them. The timing models are
  # written from a copy without the ports' driving cells, because a driving
  # cell of the slow library would be counted into every arc at each corner.
  read_spef $views/sibuyan_scb.slow.spef
  foreach mode {shift func} {
    read_sdc constraints/$mode.sdc
    write_sdc $views/sibuyan_scb.$mode.sdc
  }
  set source [open $views/sibuyan_scb.func.sdc]
  set target [open $views/sibuyan_scb.func.model.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
  }
  close $source
  close $target
} else {
  read_spef $views/sibuyan_scb.$corner.spef
  read_sdc $views/sibuyan_scb.func.model.sdc
  write_timing_model -library_name sibuyan_scb_$corner $views/sibuyan_scb.$corner.lib
}
