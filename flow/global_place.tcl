# Global placement, scan stitching by location, and placement again

source flow/setup.tcl
source flow/checks.tcl
read_libraries
read_db $::env(LAYOUT_DIR)/2_floorplan.odb
read_constraints
set_estimates
set_layers

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set density 0.55
global_placement -timing_driven -density $density -random_seed 1
write_db $::env(LAYOUT_DIR)/3_1_global_place.odb
write_def $::env(LAYOUT_DIR)/3_1_global_place.def

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density -random_seed 1
write_db $::env(LAYOUT_DIR)/3_2_scan.odb
write_def $::env(LAYOUT_DIR)/3_2_scan.def
write_verilog $::env(LAYOUT_DIR)/3_2_scan.v

check_timed {rst_core_n rst_link_n}
