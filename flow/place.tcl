# Placement repair at the slow corner, then legal placement

source flow/setup.tcl
source flow/checks.tcl
read_libraries
read_db $::env(LAYOUT_DIR)/3_2_scan.odb
read_constraints
set_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# conb_1 beside some cells breaks a poly rule: keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The scan enable is under case analysis in both modes, so its loads are
# buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports
write_db $::env(LAYOUT_DIR)/3_3_resized.odb
write_def $::env(LAYOUT_DIR)/3_3_resized.def

# Clock tree and routing take about 1 ns of the period later on, so setup is
# repaired to that margin here.
set placement_margin 1.0
repair_timing -setup -setup_margin $placement_margin
detailed_placement
check_placement
estimate_parasitics -placement
write_db $::env(LAYOUT_DIR)/3_4_placed.odb
write_def $::env(LAYOUT_DIR)/3_4_placed.def

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set fh [open $reports/placed_timing.txt w]
puts $fh [format "worst setup slack %.3f ns, total negative slack %.3f ns" $worst $total]
puts $fh [format "against the %.1f ns placement margin: worst %.3f ns" $placement_margin [expr {$worst - $placement_margin}]]
close $fh
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/placed_endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout cap slew input_pin} -digits 3 > $reports/placed_paths.txt
report_tns > $reports/placed_tns.txt
report_wns > $reports/placed_wns.txt
report_failing_paths -format tsv -max_count 100 -file $reports/placed_failing.tsv
report_design_area > $reports/placed_area.txt
puts [exec cat $reports/placed_timing.txt]
