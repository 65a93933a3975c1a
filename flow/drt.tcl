# Detailed routing, fill and the final database

source flow/setup.tcl
source flow/checks.tcl
read_corner_libraries
read_db $::env(LAYOUT_DIR)/5_grt.odb
set ::clock_tree_built 1
read_constraints
set_corner_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

file delete $reports/drt_violations.rpt
detailed_route -output_drc $reports/drt_violations.rpt -verbose 1

# Filler cells only: decap cells added after routing can break spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
check_supplies $block
set antennas [check_antennas -report_file $reports/drt_antennas.txt]

write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

puts "drt: $antennas antenna nets"
check_route_report $reports/drt_violations.rpt
if {$antennas} { error "$antennas nets break the antenna rules" }
