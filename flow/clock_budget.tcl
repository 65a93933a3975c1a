# Clock arrivals of the tree's gate levels, for timing with ideal clocks

# The registers take the clock at the ideal edge. The root gate and the
# unit gates stand higher in the tree, so their clock comes earlier by the
# insertion budget's distance between their level and the registers, and
# the gating check on their enables loses that time once the tree is built.
# The tree stage holds the built tree to these distances.
# The distances are those of the tree as built in run 78 (2.47 and 1.01 ns).
set clock_budget [dict create register 3.40 root_gate 0.93 unit_gate 2.39]

proc gate_level {name} {
  expr {[string match u_root_gate.* $name] ? "root_gate" : "unit_gate"}
}

proc apply_clock_budget {budget} {
  set counts [dict create root_gate 0 unit_gate 0]
  foreach gate [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    set name [get_full_name $gate]
    set level [gate_level $name]
    dict incr counts $level
    set_clock_latency [expr {[dict get $budget $level] - [dict get $budget register]}] [get_pins $name/CLK]
    set_clock_latency 0.0 [get_pins $name/GCLK]
  }
  dict for {level count} $counts {
    puts [format "clock budget: %d %s cells early by %.2f ns" $count $level \
      [expr {[dict get $budget register] - [dict get $budget $level]}]]
  }
}

# Distance of each gate level from the registers on the built tree at the
# slow corner, against the budget's
proc check_clock_budget {budget clock tolerance report} {
  set sums [dict create root_gate 0.0 unit_gate 0.0]
  set counts [dict create root_gate 0 unit_gate 0]
  foreach gate [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    set name [get_full_name $gate]
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $name/CLK] }
    if {![regexp "\\($clock \\^\\) r +(-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} continue
    set level [gate_level $name]
    dict set sums $level [expr {[dict get $sums $level] + ($early + $late) / 2.0}]
    dict incr counts $level
  }
  set registers [register_arrival $clock slow]
  set fh [open $report w]
  puts $fh [format "%-10s %8s %8s %8s %8s" level gates built budget error]
  set worst 0.0
  foreach level {root_gate unit_gate} {
    if {![dict get $counts $level]} { error "clock budget: no $level cell on $clock" }
    set built [expr {$registers - [dict get $sums $level] / [dict get $counts $level]}]
    set planned [expr {[dict get $budget register] - [dict get $budget $level]}]
    set worst [expr {max($worst, abs($built - $planned))}]
    puts $fh [format "%-10s %8d %8.3f %8.3f %+8.3f" $level [dict get $counts $level] $built $planned [expr {$built - $planned}]]
  }
  close $fh
  puts [exec cat $report]
  if {$worst > $tolerance} {
    error [format "clock budget: a gate level lies %.3f ns from its budgeted distance to the registers, over %.3f ns" $worst $tolerance]
  }
}
