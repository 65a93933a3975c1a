# Core clock tree of the spine floorplan
#
# The clock pin is on the west edge and the sinks fill every strip, the spine
# and the row channels. A buffered trunk on met3 and met4 runs from the root
# gate in the middle of the spine to taps in each region, and every path from
# the root gate to a tap passes the same number of buffers, so the regions
# are balanced by construction. Each unit clock gate gets a copy at every tap
# that serves enough of its registers, so no gated clock crosses the die.
# The tree builder then makes only the local trees below the taps.

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

proc is_clock_gate {inst} { string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName] }

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A placed clock buffer driving a new net from the given input net
proc add_clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set block [ord::get_db_block]
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set root_gate_master sky130_fd_sc_hd__sdlclkp_2

# Floorplan by query
# Macro columns lie west and east of the spine and share their rows.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west_column {}
set east_column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $center_x} { lappend west_column $box } elseif {[$box xMin] > $center_x} { lappend east_column $box }
}
# The fail macro closes the spine's south end.
set spine_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $center_x && [$box xMax] > $center_x} { set spine_bottom [expr {max($spine_bottom, [$box yMax])}] }
}
set west_inner [tcl::mathfunc::max {*}[lmap box $west_column { $box xMax }]]
set west_outer [tcl::mathfunc::min {*}[lmap box $west_column { $box xMin }]]
set east_inner [tcl::mathfunc::min {*}[lmap box $east_column { $box xMin }]]
set east_outer [tcl::mathfunc::max {*}[lmap box $east_column { $box xMax }]]
set rows [lsort -integer -index 0 [lmap box $west_column { list [$box yMin] [$box yMax] }]]
set array_bottom [lindex $rows 0 0]
set array_top [lindex $rows end 1]
set channels {}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}

set spine_x [um [expr {($west_inner + $east_inner) / 2}]]
set west_x [um [expr {([$core xMin] + $west_outer) / 2}]]
set east_x [um [expr {($east_outer + [$core xMax]) / 2}]]
set north_y [um [expr {($array_top + [$core yMax]) / 2}]]
set south_y [um [expr {([$core yMin] + $array_bottom) / 2}]]
set west_column_x [um [expr {($west_outer + $west_inner) / 2}]]
set east_column_x [um [expr {($east_inner + $east_outer) / 2}]]
set middle_y [um [lindex $channels [expr {[llength $channels] / 2}]]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set array_y0 [um $array_bottom]
set array_y1 [um $array_top]
set spine_y0 [um [expr {max($array_bottom, $spine_bottom)}]]

# Taps: {name hub x y}. The strips along the north and south edges get four
# taps, the east strip four and the west strip three, each row channel one a
# column, and the spine four, spread over the spine above the fail macro.
# A spine tap laid over the fail macro was legalized to its north edge, and
# the registers below the macro that it was nearest to were clocked round
# the macro, 0.4 ns after the others.
set taps {}
set strip_taps 4
for {set index 0} {$index < $strip_taps} {incr index} {
  set x [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $strip_taps}]
  lappend taps [list north_$index north $x $north_y] [list south_$index south $x $south_y]
}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$array_y0 + ($index + 0.5) * ($array_y1 - $array_y0) / 4}]
  set spine_y [expr {$spine_y0 + ($index + 0.5) * ($array_y1 - $spine_y0) / 4}]
  lappend taps [list east_$index east $east_x $y] [list spine_$index spine $spine_x $spine_y]
}
for {set index 0} {$index < 3} {incr index} {
  set y [expr {$array_y0 + ($index + 0.5) * ($array_y1 - $array_y0) / 3}]
  lappend taps [list west_$index west $west_x $y]
}
set index 0
foreach channel $channels {
  set y [um $channel]
  lappend taps [list row_${index}_west west $west_column_x $y] [list row_${index}_east east $east_column_x $y]
  incr index
}

# Root: the port, the root buffer beside it, the root gate in the spine
set port_net [[$block findBTerm clk_core] getNet]
set root_gate ""
set free_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} { set root_gate [$iterm getInst] } else { lappend free_loads $iterm }
}
if {$root_gate eq ""} { error "clock tree: no clock gate on clk_core" }
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_net [add_clock_buffer clock_root_buffer $trunk_buffer \
  [expr {[um [$pin_box xMax]] + 4.0}] [um [$pin_box yMin]] $port_net]
$root_gate swapMaster [[ord::get_db] findMaster $root_gate_master]
$root_gate setLocation [dbu [expr {$spine_x - 10.0}]] [dbu $middle_y]
$root_gate setPlacementStatus PLACED
move_load [$root_gate findITerm CLK] $root_net
set gated_net [[$root_gate findITerm GCLK] getNet]
set gated_loads [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# Branches: each buffer beside the root gate drives the trunk wire to one or
# two taps, at most about 2 mm of wire away. A branch with three or more taps
# loaded its wire so much that the slow edge at its taps cost 0.2 ns.
proc branch_of {tap} {
  lassign $tap name hub x y
  global spine_x middle_y spine_y0 array_y1
  set half [expr {$y < $middle_y ? "south" : "north"}]
  if {$hub eq "spine"} { set half [expr {$y < ($spine_y0 + $array_y1) / 2 ? "south" : "north"}] }
  switch -glob -- $name {
    north_* - south_* { return ${hub}_[expr {$x < $spine_x ? "west" : "east"}] }
    row_* { return $name }
    east_* - west_* { return ${hub}_strip_$half }
    default { return spine_$half }
  }
}
set branches [lsort -unique [lmap tap $taps { branch_of $tap }]]
# The root gate has a copy for each branch beside it, so that each copy
# drives one branch buffer and no copy carries the load of the others.
set branch_nets {}
set index 0
foreach branch $branches {
  set x [expr {$spine_x + 12.0 * ($index % 4)}]
  set y [expr {$middle_y + 12.0 * ($index / 4)}]
  if {$index == 0} {
    set gate $root_gate
    set gate_net $gated_net
  } else {
    set gate [odb::dbInst_create $block [$root_gate getMaster] "[$root_gate getName]_$branch"]
    set gate_net [odb::dbNet_create $block "[$gate getName]_clock"]
    $gate_net setSigType CLOCK
    foreach pin {GATE SCE CLK} { [$gate findITerm $pin] connect [[$root_gate findITerm $pin] getNet] }
    [$gate findITerm GCLK] connect $gate_net
  }
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  dict set branch_nets $branch [add_clock_buffer clock_branch_$branch $trunk_buffer [expr {$x + 6.0}] $y $gate_net]
  incr index
}
set tap_nets {}
set leaf_nets {}
foreach tap $taps {
  lassign $tap name hub x y
  set tap_net [add_clock_buffer clock_tap_$name $trunk_buffer $x $y [dict get $branch_nets [branch_of $tap]]]
  dict set tap_nets $name $tap_net
  # Registers and SRAM clock pins without a unit gate pass a leaf driver,
  # which stands in for the gate that the others pass.
  dict set leaf_nets $name [add_clock_buffer clock_leaf_$name $trunk_buffer [expr {$x + 6.0}] $y $tap_net]
}

# Free-running registers: the same number of stages as the gated ones, all
# beside the root gate, so they are not clocked early
set free_net $root_net
set offset 0.0
foreach stage {gate branch tap leaf} {
  set free_net [add_clock_buffer clock_free_$stage $trunk_buffer [expr {$spine_x - 20.0}] [expr {$middle_y + $offset}] $free_net]
  set offset [expr {$offset + 6.0}]
}
foreach iterm $free_loads { move_load $iterm $free_net }

proc nearest_tap {point} {
  global taps
  lassign $point x y
  set best ""
  set best_distance 0
  foreach tap $taps {
    set distance [expr {abs([dbu [lindex $tap 2]] - $x) + abs([dbu [lindex $tap 3]] - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best [lindex $tap 0]; set best_distance $distance }
  }
  return $best
}

# Sinks of the root gate: registers go to their tap's leaf driver, and each
# unit gate is copied for every tap that serves any of its registers.
# SRAM clock pins get a leaf driver of their own at the tap, which balancing
# leaves alone: an early macro clock only lengthens the R1 to R2 half cycle,
# and balanced with the registers of its tap one macro's clock took 1 ns of
# delay and made that half cycle the worst path.
set min_group 1
set gate_count 0
set copy_count 0
set local_nets [dict values $leaf_nets]
set sram_nets {}
foreach iterm $gated_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set tap [nearest_tap [pin_center $iterm]]
    if {![dict exists $sram_nets $tap]} {
      set tap_net [dict get $tap_nets $tap]
      set driver [[$tap_net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      dict set sram_nets $tap [add_clock_buffer clock_sram_$tap $trunk_buffer [um [expr {$x + 12000}]] [um $y] $tap_net]
      lappend local_nets [dict get $sram_nets $tap]
    }
    move_load $iterm [dict get $sram_nets $tap]
    continue
  }
  if {![is_clock_gate $inst]} {
    move_load $iterm [dict get $leaf_nets [nearest_tap [pin_center $iterm]]]
    continue
  }
  incr gate_count
  set gate_net [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach load [$gate_net getITerms] {
    if {[$load isInputSignal]} { dict lappend groups [nearest_tap [pin_center $load]] $load }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {tap loads} $groups { list $tap [llength $loads] }]]
  set kept {}
  foreach entry $ranked {
    lassign $entry tap size
    if {$size >= $min_group || ![llength $kept]} { lappend kept $tap }
  }
  foreach {tap loads} $groups {
    if {$tap in $kept} continue
    set target [lindex $kept 0]
    set best_distance -1
    foreach other $kept {
      set place [lsearch -index 0 -inline $taps $other]
      set first [pin_center [lindex $loads 0]]
      set distance [expr {abs([dbu [lindex $place 2]] - [lindex $first 0]) + abs([dbu [lindex $place 3]] - [lindex $first 1])}]
      if {$best_distance < 0 || $distance < $best_distance} { set target $other; set best_distance $distance }
    }
    dict lappend groups $target {*}$loads
    dict unset groups $tap
  }
  set first 1
  foreach tap $kept {
    set loads [dict get $groups $tap]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    if {$first} {
      set gate $inst
      set net $gate_net
      set first 0
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$tap"]
      set net [odb::dbNet_create $block "[$gate getName]_clock"]
      $net setSigType CLOCK
      [$gate findITerm GATE] connect [[$inst findITerm GATE] getNet]
      # The test enable comes from the scan enable's leaf net of one of the
      # copy's own registers, so the enable's tree is not pulled across the die.
      set scan_enable [[$inst findITerm SCE] getNet]
      foreach load $loads {
        set sce [[$load getInst] findITerm SCE]
        if {$sce ne "NULL" && [$sce getNet] ne "NULL"} { set scan_enable [$sce getNet]; break }
      }
      [$gate findITerm SCE] connect $scan_enable
      [$gate findITerm GCLK] connect $net
      foreach load $loads { move_load $load $net }
      incr copy_count
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    move_load [$gate findITerm CLK] [dict get $tap_nets $tap]
    lappend local_nets $net
  }
}
puts "clock tree: [llength $taps] taps, $gate_count unit gates, $copy_count copies"
lappend local_nets $free_net

# Large leaf groups
# The fail logger's staging registers put about 900 sinks on each of two
# spine leaf drivers. The tree builder gives such a group a third level of
# buffers where the others have two, and the routed tree clocked it 0.4 ns
# after the mean (run 73), which balancing can't take back because it only
# delays. A group over the limit therefore hangs from its branch, one trunk
# level up, with its leaf driver at the group's centre. Groups of up to 170
# sinks had two levels.
set leaf_limit 250
dict for {name leaf_net} $leaf_nets {
  set loads [lmap iterm [$leaf_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] <= $leaf_limit} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set driver [[$leaf_net getFirstOutput] getInst]
  $driver setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  set tap_input [[[[[$driver findITerm A] getNet] getFirstOutput] getInst] findITerm A]
  move_load [$driver findITerm A] [$tap_input getNet]
  puts "clock tree: leaf group $name of [llength $loads] sinks hangs from its branch"
}

# Parts of the trunk without sinks
# Taps whose region has no free registers keep a leaf driver with no load,
# and a tap or a whole branch can end up driving only that. They switched at
# the full clock rate for nothing in run 43, so they come out, from the leaf
# up to the root gate copy.
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set local_nets [lmap net $local_nets { expr {[has_loads $net] ? $net : [continue]} }]
set idle_nets [dict values $leaf_nets]
set removed 0
while {[llength $idle_nets]} {
  set inputs {}
  foreach net $idle_nets {
    if {[has_loads $net]} continue
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $root_gate} continue
    set pin [expr {[is_clock_gate $driver] ? "CLK" : "A"}]
    lappend inputs [[$driver findITerm $pin] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set idle_nets [lsort -unique $inputs]
}
puts "clock tree: $removed trunk cells without sinks removed"

# Crowded strip taps
# The strip taps stand at the ends of the longest branches, whose slow edge
# makes them slow to drive their loads: a north tap with 18 to 21 loads took
# 0.65 ns and an east tap with 12 took 0.70 ns, and their groups came last of
# all (runs 75 to 78). A strip tap with more than 8 loads is split in halves
# across its longer side, and the second buffer stands beside the first on
# the same branch wire. The spine and row taps come early and are left whole.
proc split_loads {loads} {
  set xs [lmap iterm $loads { lindex [pin_center $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_center $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [pin_center $iterm] $axis] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  list [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 1 }] [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
}
set strip_tap_limit 8
foreach name [dict keys $tap_nets] {
  if {![regexp {^(north|south|east|west)_\d+$} $name]} continue
  set tap_net [$block findNet clock_tap_${name}_net]
  if {$tap_net eq "NULL"} continue
  set loads [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] <= $strip_tap_limit} continue
  set driver [[$tap_net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set second [lindex [split_loads $loads] 1]
  set second_net [add_clock_buffer clock_tap_${name}_1 $trunk_buffer [um $x] [um [expr {$y + [dbu 5.44]}]] [[$driver findITerm A] getNet]]
  foreach iterm $second { move_load $iterm $second_net }
  puts "clock tree: strip tap $name of [llength $loads] loads split in two"
}

# Link clock: a root buffer at its pin, which drives the receive FIFO's
# entry gates and a leaf driver for the other registers. Left to the tree
# builder with the gates' nets, the gated and the direct registers came
# 1.7 ns apart, and balancing, as on the core clock, evens them.
set link_port_net [[$block findBTerm clk_link] getNet]
set link_pin_box [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set link_loads [lmap iterm [$link_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set link_root_net [add_clock_buffer clock_link_root $trunk_buffer \
  [expr {[um [$link_pin_box xMax]] + 4.0}] [um [$link_pin_box yMin]] $link_port_net]
set link_direct {}
set link_nets {}
foreach iterm $link_loads {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    move_load $iterm $link_root_net
    lappend link_nets [[$inst findITerm GCLK] getNet]
  } else {
    lappend link_direct $iterm
  }
}
set sum_x 0
set sum_y 0
foreach iterm $link_direct {
  lassign [pin_center $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set link_leaf_net [add_clock_buffer clock_link_leaf $trunk_buffer [um [expr {$sum_x / [llength $link_direct]}]] \
  [um [expr {$sum_y / [llength $link_direct]}]] $link_root_net]
foreach iterm $link_direct { move_load $iterm $link_leaf_net }
lappend link_nets $link_leaf_net

# Groups of sinks that come early are brought toward the mean arrival at the
# slow corner. The tree builder drives nearly every cluster with clkbuf_16,
# which run 33's workload showed as 6.2 of the clock's 12.7 mW, so an early
# group, and any other group before the mean, first gets its clock buffers
# one size smaller, as long as their loads stay within the tree's slew aim
# and the group does not come late. A group that can't be made smaller gets a
# delay ahead of its gate copy or leaf driver, as often as it stays early:
# the longest clock delay cell that does not take it past the mean, or a
# clkbuf_1. Chains of clkbuf_2 did this in run 33, 504 cells for 1.5 mW.
# A gated group's delay goes below its gate, where it switches only while
# the gate is open: ahead of the gates, 179 delay cells switched at the full
# clock rate for 0.85 mW in run 77.
set clock_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.76
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.47
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.34
}
proc clock_delay_cell {early} {
  foreach {cell delay} $::clock_delay_cells {
    if {$delay <= $early} { return $cell }
  }
  return sky130_fd_sc_hd__clkbuf_1
}
set smaller_buffer [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4]

proc balance_groups {clock source leaf limit rounds slew_aim {offset 0.0}} {
  global block smaller_buffer
  set sized_out {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    if {$round == 1} { set mean [expr {[register_arrival $clock slow] + $offset}] }
    set delayed 0
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[is_clock_gate $inst]} {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp "^(${source}|${clock}_balance)" [[$driver getInst] getName]]} continue
        set pins {CLK GCLK}
      } elseif {[regexp "^${leaf}" $name]} {
        set pins {A X}
      } else {
        continue
      }
      set cell [get_full_name [get_cells $name]]
      set arrival [group_arrival $clock $cell/[lindex $pins 1] slow]
      if {$arrival eq "" || $arrival > $mean} continue
      set changes {}
      if {$name ni $sized_out} {
        foreach buffer [group_buffers [$inst findITerm [lindex $pins 1]]] {
          set master [[$buffer getMaster] getName]
          if {![dict exists $smaller_buffer $master]} continue
          $buffer swapMaster [[ord::get_db] findMaster [dict get $smaller_buffer $master]]
          lappend changes [list $buffer $master]
        }
      }
      if {$pins eq {A X} && $name ni $sized_out} {
        set master [[$inst getMaster] getName]
        if {[dict exists $smaller_buffer $master]} {
          $inst swapMaster [[ord::get_db] findMaster [dict get $smaller_buffer $master]]
          lappend changes [list $inst $master]
        }
      }
      if {[llength $changes]} {
        dict set resized $name [list $cell [lindex $pins 1] $changes]
      } elseif {$arrival < $mean - $limit} {
        lappend sized_out $name
        set delay_cell [clock_delay_cell [expr {$mean - $arrival}]]
        if {$pins eq {A X}} {
          insert_buffer -load_pins [get_pins $cell/A] -buffer_cell $delay_cell \
            -buffer_name ${clock}_balance -net_name ${clock}_balance_net
        } else {
          insert_buffer -net [[$inst findITerm GCLK] getNet] getName] -buffer_cell $delay_cell \
            -buffer_name ${clock}_balance -net_name ${clock}_balance_net
        }
        incr delayed
      }
    }

    # Sizes whose loads miss the slew aim go back, and their groups are
    # delayed by buffers from then on.
    set restored 0
    if {[dict size $resized]} {
      estimate_parasitics -placement
      dict for {name group} $resized {
        lassign $group cell pin changes
        set late [expr {[group_arrival $clock $cell/$pin slow] > $mean + $limit}]
        foreach change $changes {
          lassign $change buffer master
          if {!$late && [worst_load_slew $buffer] <= $slew_aim} continue
          $buffer swapMaster [[ord::get_db] findMaster $master]
          incr restored
          if {$name ni $sized_out} { lappend sized_out $name }
        }
      }
    }
    puts [format "clock tree: %s balancing round %d, target arrival %.3f ns at the slow corner, %d groups resized (%d sizes restored), %d groups delayed" \
      $clock $round $mean [dict size $resized] $restored $delayed]
    if {!$delayed && ![dict size $resized]} break
  }
}
