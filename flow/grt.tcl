# Global routing, antenna repair and timing repair on the global routes

source flow/setup.tcl
source flow/checks.tcl
source flow/port_buffers.tcl
read_corner_libraries
read_db $::env(LAYOUT_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_corner_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router alone sees these capacity cuts. Crowded met1 and met2 slow the
# detailed route most, so the global route leaves more of them free.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

global_route -verbose

# Antennas
# The margin keeps the detailed route, whose wires differ from the global
# ones, under the limit too.
estimate_global_routes
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# Timing repair on the global routes, functional mode first, then the
# shift mode's hold
set setup_margin 0.3
set hold_margin 0.05
estimate_global_routes max
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
estimate_global_routes min
remove_spare_hold_cells $hold_margin
repair_hold_delay_cells $hold_margin
read_sdc constraints/shift.sdc
estimate_global_routes min
repair_hold_delay_cells $hold_margin
read_constraints
estimate_global_routes max
repair_timing -setup -setup_margin $setup_margin
buffer_port_nets sky130_fd_sc_hd__buf_2
detailed_placement
check_placement
global_route -end_incremental

# A full route after the repairs
# The incremental route left some repaired nets on long detours, such as
# 2.5 mm on met1 and met2 for a net that a full route and the detailed
# route both take in 0.4 mm. The antennas are checked again on the routes
# that the detailed route follows.
global_route -congestion_report_file $reports/grt_congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
set antennas [check_antennas -report_file $reports/grt_antennas.txt]
puts "grt: $antennas nets over the antenna limit after repair"

# The estimate that the stage is judged on is kept for the correlation check.
estimate_global_routes both $::env(LAYOUT_DIR)/5_grt
write_db $::env(LAYOUT_DIR)/5_grt.odb
write_def $::env(LAYOUT_DIR)/5_grt.def
write_guides $::env(LAYOUT_DIR)/5_grt.guide

# Reports
set fh [open $reports/grt_timing.txt w]
foreach corner {slow fast} {
  puts $fh [format "%s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
puts $fh "antenna nets after repair: $antennas"
close $fh
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_limits.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/grt_setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/grt_hold_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 3 > $reports/grt_setup_path.txt
report_clock_skew > $reports/grt_skew.txt
report_design_area > $reports/grt_area.txt
puts [exec cat $reports/grt_timing.txt]
