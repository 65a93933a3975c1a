# Timing on extracted parasitics, and a repair round on the routed database

source flow/setup.tcl
source flow/checks.tcl
source flow/port_buffers.tcl
read_corner_libraries
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
set_corner_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/extract.tcl

extract_corners routed
report_stage routed

# Cells as they stand, to find what a repair changes or moves
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# New, resized and moved cells alone are legalized, with the rest locked meanwhile,
# and the wires of every net that touches one are routed again.
proc place_and_route_changes {before round} {
  global reports
  set block [ord::get_db_block]
  # Tie cells stay movable, so that the legalizer can keep their padding
  # when a new cell lands beside one. A tie cell that moves is rerouted.
  set changed {}
  set locked {}
  set ties {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
        dict set ties $inst [$inst getLocation]
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {inst location} $ties {
    if {[$inst getLocation] ne $location} { lappend changed $inst }
  }
  check_placement
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set report $reports/eco_violations_$round.rpt
  file delete $report
  if {[llength $changed]} {
    detailed_route -output_drc $report -verbose 1
    check_route_report $report
  }
  puts "eco: round $round changed [llength $changed] cells and routed [dict size $nets] nets again"
  return [llength $changed]
}

# Slew, capacitance and fanout misses at either corner
proc limit_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all {VIOLATED} $text
}

# Round 1 starts here: the clock delay buffers below are new cells too.
set before [snapshot]

# The tree builder balances the gated branches coarsely, and on routed wires
# whole channels come out early or late. A clock buffer below each gate
# whose registers are clocked well before the mean arrival at the slow corner
# brings them closer to it, which the chain ports' budgets count from, and
# lifts the mean towards the strips' chain-port registers, which come last.
# Gates over 0.07 ns early are delayed. Sign-off read the chain-port spread
# as 0.186 ns with 0.15 ns (run 80), 0.173 ns with 0.10 ns (run 82) and
# 0.162 ns with 0.07 ns (run 83). Every delay on a channel's scan-out port
# registers costs hold on the chain inputs, which the rounds below repair.
set slow_mean [register_arrival clk_core slow]
set early_limit -0.07
set delayed 0
# The root gate's copies are left alone. Each drives a whole branch, and the
# registers that it reaches directly are the leaf groups, which the rule
# below takes: in run 78 a delay below the spine's south copy, for its early
# leaf group, clocked the branch's gated groups 0.2 ns late.
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  if {[string match u_root_gate.* [$inst getName]]} continue
  set gate [get_full_name [get_cells [$inst getName]]]
  set sum 0.0
  set count 0
  set inner_gate 0
  foreach pin [get_fanout -from [get_pins $gate/GCLK] -endpoints_only] {
    if {[string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]} { set inner_gate 1 }
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(clk_core \^\) r +(-?\d+\.\d+):(-?\d+\.\d+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0 - $slow_mean}]
      incr count
    }
  }
  if {$inner_gate || !$count || $sum / $count > $early_limit} continue
  insert_buffer -net [[$inst findITerm GCLK] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
    -buffer_name clock_delay -net_name clock_delay_net
  puts [format "eco: %s clocks %d registers %.3f ns early, delayed" $gate $count [expr {-$sum / $count}]]
  incr delayed
}

# Leaf drivers take the same rule. In run 51 the decoder's registers on a
# spine leaf driver came 0.30 ns before the mean and set the clock skew.
foreach inst [$block getInsts] {
  if {![regexp {^clock_(leaf|free_leaf)} [$inst getName]]} continue
  set leaf [get_full_name [get_cells [$inst getName]]]
  set arrival [group_arrival clk_core $leaf/X slow]
  if {$arrival eq "" || $arrival - $slow_mean > $early_limit} continue
  insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
    -buffer_name clock_delay -net_name clock_delay_net
  puts [format "eco: %s clocks registers %.3f ns early, delayed" $leaf [expr {$slow_mean - $arrival}]]
  incr delayed
}
puts "eco: $delayed clock gates and leaf drivers delayed"

# Groups clocked well after the mean on the routed wires get their clock
# buffers one size larger. The tree stage sizes groups down to balance them
# on placement estimates, and in run 48 one channel's control registers came
# 0.24 ns after the mean, which set the clock skew.
set late_limit 0.15
set larger_buffer [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]
set hastened 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set pin GCLK
    set buffers {}
  } elseif {[regexp {^clock_(leaf|free_leaf)} $name]} {
    set pin X
    set buffers [list $inst]
  } else {
    continue
  }
  set arrival [group_arrival clk_core [get_full_name [get_cells $name]]/$pin slow]
  if {$arrival eq "" || $arrival < $slow_mean + $late_limit} continue
  set resized 0
  foreach buffer [concat $buffers [group_buffers [$inst findITerm $pin]]] {
    set master [[$buffer getMaster] getName]
    if {![dict exists $larger_buffer $master]} continue
    $buffer swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
    incr resized
  }
  if {!$resized} continue
  puts [format "eco: %s clocks registers %.3f ns late, %d clock buffers one size larger" $name [expr {$arrival - $slow_mean}] $resized]
  incr hastened
}
puts "eco: $hastened late clock groups hastened"

# Round 1: repair, the functional mode first, then hold in the shift mode.
# The repair pads hold paths that already meet the margin too, so it runs
# only where a margin is missed.
set setup_margin 0.05
set hold_margin 0.03
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }

# Power and area recovery
# Cells that the earlier stages sized up or added for slack that routing
# did not use are sized down at the slow corner on the extracted wires, as
# far as 1.8 ns of setup slack: the 1.5 ns that sign-off must keep for a
# faster grade, and 0.3 ns for the ECO's own changes. Hold and the limits
# are repaired after it.
set recovery_margin 1.8
# The shift mode's worst path, the reset's bound to the gate copies'
# enables, read 0.29 ns worse at sign-off than here in run 48 (1.506 ns),
# so that mode is repaired back to 2.1 ns.
set shift_margin 2.1

# Cells on the shift mode's tighter paths stay as they are. The functional
# mode does not time the reset's bound from the port through the test
# mode's reset mux, and in run 51 the recovery took that path down to
# 0.89 ns in the shift mode, which the repair after it could not fully
# restore (1.42 ns at sign-off).
read_sdc constraints/shift.sdc
set shift_kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getMTerm]; break }
  }
  if {$output eq ""} continue
  set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[$output getName]] slack_max]
  if {$slack < $shift_margin + 1.0} { lappend shift_kept $inst }
}
read_constraints
foreach inst $shift_kept { $inst setDoNotTouch 1 }
puts "eco: [llength $shift_kept] cells on shift paths under [expr {$shift_margin + 1.0}] ns kept out of the recovery"
recover_power $recovery_margin
foreach inst $shift_kept { $inst setDoNotTouch 0 }
read_sdc constraints/shift.sdc
if {[sta::worst_slack -max] < $shift_margin} { repair_timing -setup -setup_margin $shift_margin }
read_constraints
repair_design
if {[sta::worst_slack -min] < $hold_margin} { repair_hold_delay_cells $hold_margin }
read_sdc constraints/shift.sdc
if {[sta::worst_slack -min] < $hold_margin} { repair_hold_delay_cells $hold_margin }
read_constraints
buffer_port_nets sky130_fd_sc_hd__buf_2
set changed [place_and_route_changes $before 1]

# Round 2: antenna repairs on the new wires and the limits on the new
# extraction. Antenna repeaters on long nets broke the slew limit in run 12,
# so the limits are repaired after the antennas.
# The limits are counted and repaired with the test ports free, since the
# sign-off check holds the scan enable's nets to them too (run 31 had 22 of
# its pins over the slew limit, which the constants hid from this count).
# The slew margin covers the sign-off extraction's slower edges on them.
extract_corners eco_round1
unset_case_analysis [get_ports {dft_se dft_mode}]
set misses [limit_misses]
set_case_analysis 0 [get_ports {dft_se dft_mode}]
puts "eco: $misses slew, capacitance and fanout misses after round 1"
set before [snapshot]
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
repair_design_test_ports -slew_margin 10
incr changed [place_and_route_changes $before 2]

# Round 3, only where round 2's repair, judged on the wires that it had not
# yet routed, left limits missed on the new extraction (five in run 73, on
# scan enable nets into channel 6's clock gates). The wider slew margin
# covers the new wires' own edges.
extract_corners eco_round2
unset_case_analysis [get_ports {dft_se dft_mode}]
set misses [limit_misses]
set_case_analysis 0 [get_ports {dft_se dft_mode}]
puts "eco: $misses slew, capacitance and fanout misses after round 2"
if {$misses} {
  set before [snapshot]
  global_route -start_incremental
  repair_design_test_ports -slew_margin 20
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  incr changed [place_and_route_changes $before 3]
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
check_supplies $block
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

write_db $::env(LAYOUT_DIR)/eco.odb
write_def $::env(LAYOUT_DIR)/eco.def
write_verilog $::env(LAYOUT_DIR)/eco.v

extract_corners eco
report_stage eco
set fh [open $reports/eco_summary.txt w]
puts $fh "cells new or resized: $changed"
unset_case_analysis [get_ports {dft_se dft_mode}]
puts $fh "slew, capacitance and fanout misses: [limit_misses]"
set_case_analysis 0 [get_ports {dft_se dft_mode}]
puts $fh "antenna nets: $antennas"
close $fh
puts [exec cat $reports/eco_summary.txt]

if {$antennas} { error "$antennas nets break the antenna rules" }

check_port_registers clk_core {ch*_so[*] ch*_si[*] ch*_se ch*_ce} 0.3 $reports/eco_port_registers.txt
check_buffer_tree $block dft_se 64
