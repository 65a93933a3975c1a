# Placement repair at the slow corner, then legal placement

source flow/setup.tcl
source flow/checks.tcl
read_libraries
read_db $::env(LAYOUT_DIR)/3_2_scan.odb
read_constraints
source flow/clock_budget.tcl
apply_clock_budget $clock_budget
set_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# conb_1 beside some cells breaks a poly rule: keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/spares.tcl

estimate_parasitics -placement
repair_port_nets
write_db $::env(LAYOUT_DIR)/3_3_resized.odb
write_def $::env(LAYOUT_DIR)/3_3_resized.def

# Clock tree and routing take about 1 ns of the period later on, so setup is
# repaired to that margin here.
set placement_margin 1.0
repair_timing -setup -setup_margin $placement_margin

# A driver beside every SRAM input pin
# The SRAM views give their pins no diffusion, and the sign-off antenna check
# gives a long met4 wire into such a pin no credit for the far driver. A
# buffer placed at each pin keeps that wire a few microns long, and owned by
# the one pin. Later repairs leave the buffer and its net as they are.
set block [ord::get_db_block]
set pin_drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set pin_box [$iterm getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set gaps [list \
      west [expr {[$pin_box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$pin_box xMax]}] \
      south [expr {[$pin_box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$pin_box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $side {
      west  { set x [expr {[um [$macro_box xMin]] - 6.0}] }
      east  { set x [expr {[um [$macro_box xMax]] + 2.0}] }
      south { set y [expr {[um [$macro_box yMin]] - 4.0}] }
      north { set y [expr {[um [$macro_box yMax]] + 2.0}] }
    }
    set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $x $y] \
      -buffer_name sram_pin_driver -net_name sram_pin_net
    set pin_net [$iterm getNet]
    $pin_net setDoNotTouch 1
    foreach driver [$pin_net getITerms] {
      if {[$driver isOutputSignal]} { [$driver getInst] setDoNotTouch 1 }
    }
    incr pin_drivers
  }
}
puts "place: $pin_drivers SRAM input pins got a driver of their own"

# The row pipeline's clock gates stand beside the root gate. Their registers
# lie beside every macro row and at all three edges, and with the gates
# placed among them they hung deep in the root gate's tree, below which a
# second die-wide tree set the insertion delay of the whole clock (5.8 ns at
# the slow corner), to which every other branch was balanced.
set root_gate [$block findInst u_root_gate.u_cell]
set root_location [$root_gate getLocation]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_row_dist.* [$inst getName]] || ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  incr moved
  $inst setLocation [expr {[lindex $root_location 0] + $moved * [dbu 8.0]}] [lindex $root_location 1]
  puts "place: [$inst getName] placed beside the root gate"
}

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
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end > $reports/placed_failing.txt
report_design_area > $reports/placed_area.txt
puts [exec cat $reports/placed_timing.txt]
