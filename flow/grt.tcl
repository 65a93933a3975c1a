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

# Detoured routes
# The branches run up to 2 mm from the spine centre through the row
# channels' mouths, and long signal nets run along the strips, where the
# global route's model of the tracks is the tightest. The router's
# congestion passes can then send such a net round the macros while the
# detailed route takes it straight: the west row 1 branch took 2.5 mm for
# 0.7 mm in run 76, and an SRAM read net 2.3 mm for 0.5 mm in run 84. A
# branch or signal net whose guides run over 1.5 times its pins' half
# perimeter plus 200 um is routed again in an incremental pass, together
# with the signal nets whose guides cross the box of its pins. The router
# takes clock nets first, and signal nets with a length bound next, so the
# detoured net finds its corridor free.
proc straighten_routes {} {
  set block [ord::get_db_block]
  set guide_file [file join $::env(LAYOUT_DIR) grt_detours.guide]
  write_guides $guide_file
  set boxes [read_guide_boxes $guide_file]
  file delete $guide_file
  set corridors {}
  set branches {}
  set signals {}
  dict for {name guides} $boxes {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set branch [string match clock_branch_* $name]
    if {!$branch && [$net getSigType] ne "SIGNAL"} continue
    set measure [net_span $net]
    if {![llength $measure]} continue
    lassign $measure span box
    if {![route_detoured [guide_length $guides] $span]} continue
    if {$branch} { lappend branches $net } else { lappend signals [list $net $span] }
    lappend corridors $box
  }
  if {![llength $corridors]} { return 0 }
  set detoured [concat $branches [lmap item $signals { lindex $item 0 }]]
  set crossing {}
  dict for {name guides} $boxes {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $detoured} continue
    foreach guide $guides {
      lassign $guide x0 y0 x1 y1
      set hit 0
      foreach corridor $corridors {
        lassign $corridor cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} { set hit 1; break }
      }
      if {$hit} { lappend crossing $net; break }
    }
  }
  global_route -start_incremental
  foreach item $signals {
    lassign $item net span
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} { error "grt: no timing net for [$net getName]" }
    set_net_routing -max_length [expr {1.5 * [ord::dbu_to_microns $span] + 200.0}] $sta_net
  }
  foreach net [concat $detoured $crossing] { touch_net $net }
  global_route -end_incremental
  puts "grt: [llength $branches] detoured branches and [llength $signals] detoured signal nets routed again with [llength $crossing] signal nets across their boxes"
  return [llength $corridors]
}

# The branches and signal nets still over the detour limit
proc report_detours {report} {
  set block [ord::get_db_block]
  set guide_file [file join $::env(LAYOUT_DIR) grt_detours.guide]
  write_guides $guide_file
  set boxes [read_guide_boxes $guide_file]
  file delete $guide_file
  set out [open $report w]
  set count 0
  dict for {name guides} $boxes {
    set net [$block findNet $name]
    if {$net eq "NULL" || (![string match clock_branch_* $name] && [$net getSigType] ne "SIGNAL")} continue
    set measure [net_span $net]
    if {![llength $measure]} continue
    set length [guide_length $guides]
    set span [lindex $measure 0]
    if {![route_detoured $length $span]} continue
    incr count
    puts $out [format "%-40s guides %7.1f um, pins' half perimeter %7.1f um" $name \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns $span]]
  }
  close $out
  puts "grt: $count nets over 1.5 times their span plus 200 um after the detour pass"
}

# A net joins an incremental route once one of its pins is connected again,
# which the kept spare cells allow only with their flag off.
proc touch_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} return
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  $net setDoNotTouch $net_kept
}

global_route -verbose
straighten_routes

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
global_route
straighten_routes
report_detours $reports/grt_detours.txt
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
set antennas [check_antennas -report_file $reports/grt_antennas.txt]
puts "grt: $antennas nets over the antenna limit after repair"

# The estimate that the stage is judged on is kept for the correlation check.
estimate_global_routes both $::env(LAYOUT_DIR)/5_grt
write_db $::env(LAYOUT_DIR)/5_grt.odb
write_def $::env(LAYOUT_DIR)/5_grt.def
write_guides $::env(LAYOUT_DIR)/5_grt.guide
check_trunk_routes [ord::get_db_block] $::env(LAYOUT_DIR)/5_grt.guide $reports/grt_trunk.txt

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
