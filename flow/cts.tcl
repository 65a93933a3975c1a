# Clock trees, then setup and hold repair at the slow and the fast corner

source flow/setup.tcl
source flow/checks.tcl
read_corner_libraries
read_db $::env(LAYOUT_DIR)/3_4_placed.odb
read_constraints
set_corner_estimates
set_layers
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock trees
# The core clock's trunk and gate copies and the link clock's root and leaf
# driver come from the floorplan, and the tree builder makes the local trees
# below them. A skew bound of 0 builds no skew on purpose: the chain-port
# registers must stay near the mean arrival. The slew aim at the slow corner
# leaves the registers' clock pins near 130 ps at the typical one, under the
# 150 ps that sign-off allows.
source flow/clock_tree.tcl

# Trunk wires at twice the spacing
# The root, branch and tap nets run up to 2 mm at the full clock rate, and in
# run 33 their wires switched 1.7 mW. Double spacing takes most of the
# coupling off them.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_(root_buffer|branch_|tap_)} [[$driver getInst] getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "cts: $trunk_nets trunk nets at double spacing"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [lmap net $local_nets { $net getName }] [lmap net $link_nets { $net getName }]] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -max_skew 0 \
  -max_slew 0.18

# A gated clock with only a few registers can be left without a buffer, and
# then has no tree of its own. Each such net gets one clock buffer.
set lone_nets 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers} continue
  incr lone_nets
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -buffer_name clock_leaf_buffer -net_name clock_leaf_net
}
puts "cts: $lone_nets gated clocks without a tree got a leaf buffer"

# Each SRAM clock pin has a leaf buffer of its own, and the pin's load gave it
# the slowest edge of all clock pins, close to the limit at the typical
# corner. These leaf buffers get the next size up.
set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}} {
        [$iterm getInst] swapMaster $stronger
      }
    }
  }
}

# Taps, SRAM leaf drivers and the free registers' chain of stages each get
# the smallest clock buffer whose loads stay within the tree's slew aim.
# Most SRAM drivers and the chain drive one or two pins, and some taps only
# an SRAM driver. The strip taps keep clkbuf_16: they take the slow edge at
# the end of the longest branches, and an east tap made clkbuf_8 clocked its
# groups last of all in run 79.
set small_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_(north|south|east|west)_} $name]} continue
  if {[regexp {^clock_(tap_|sram_|free_(gate|branch|tap)$)} $name]} { lappend small_drivers $inst }
}
foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
  foreach inst $small_drivers { $inst swapMaster [[ord::get_db] findMaster $size] }
  estimate_parasitics -placement
  set small_drivers [lmap inst $small_drivers { expr {[worst_load_slew $inst] > 0.18 ? $inst : [continue]} }]
}
puts "cts: [llength $small_drivers] trunk drivers over the slew aim even as clkbuf_16"

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
# The core clock's groups are balanced to 0.10 ns after the mean. The
# strips' channel groups, the chain-port registers among them, sit at the
# end of 2 mm trunk wires and came out 0.14 to 0.23 ns after the mean on the
# routed wires of run 79, which only a faster trunk could hasten, so the
# others are brought closer to them.
balance_groups clk_core clock_tap clock_(leaf|free_leaf) 0.1 12 0.18 0.10
balance_groups clk_link clock_link_root clock_link_leaf 0.1 8 0.18
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency_before_repair.txt

# The gate copies share their gate's enable net, which then runs to taps
# all over the die. Left to global route, the row pipeline's enable had a
# 6 ns edge here and took 2 ns off the root gates' gating check.
repair_design

# Setup and hold repair in the functional mode
set setup_margin 0.6
set hold_margin 0.08
repair_timing -setup -setup_margin $setup_margin

# The chain inputs miss hold by up to 0.41 ns here, so the largest delay
# cell is offered too: one covers an input where the small ones took two or
# three. Later stages add only small cells, to keep their setup loss inside
# the stage margins.
set chain_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
repair_hold_delay_cells $hold_margin $chain_delay_cell

# Shift mode: the scan paths, which the functional mode shuts, get their own
# hold repair. The functional constraints are then read again.
read_sdc constraints/shift.sdc
estimate_parasitics -placement
repair_hold_delay_cells $hold_margin
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Scan enable leaves over the fanout limit
# The repairs can join two leaves of the scan enable's tree (68 loads on one
# net in run 73, against the limit of 64 that the check below holds). The
# eastern half of such a leaf's loads gets a buffer of its own.
set split_nets 0
set front [list [$block findNet dft_se]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?buf_} $master]} { lappend next [[$inst findITerm X] getNet] }
      if {[regexp {__(clk)?inv_} $master]} { lappend next [[$inst findITerm Y] getNet] }
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
    if {[llength $loads] <= 64} continue
    set east [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $east {
      lassign $load x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [um [expr {$sum_x / [llength $east]}]] [um [expr {$sum_y / [llength $east]}]]] \
      -buffer_name scan_enable_split -net_name scan_enable_split
    incr split_nets
  }
  set front $next
}
puts "cts: $split_nets scan enable leaves over 64 loads split"

detailed_placement
check_placement
estimate_parasitics -placement
write_db $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def

# Reports
set fh [open $reports/cts_timing.txt w]
foreach corner {slow fast} {
  puts $fh [format "%s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $fh
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/cts_setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/cts_hold_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 3 > $reports/cts_setup_path.txt
report_design_area > $reports/cts_area.txt
puts [exec cat $reports/cts_timing.txt]

# The placement's clock budget must describe the built tree, so that the
# gating checks were priced there as they are timed from here on.
source flow/clock_budget.tcl
check_clock_budget $clock_budget clk_core 0.1 $reports/cts_clock_budget.txt

check_port_registers clk_core {ch*_so[*] ch*_si[*] ch*_se ch*_ce} 0.3 $reports/cts_port_registers.txt
check_buffer_tree $block dft_se 64
