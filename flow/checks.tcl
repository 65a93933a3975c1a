# Checks that stop a layout step

# Every macro lies in the core, on the manufacturing grid, fixed, and clear of the others.
proc check_macros {block} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check: [llength $boxes] macros placed and legal"
}

# Every supply pin of every instance is on a supply net, and each supply net is one grid.
proc check_supplies {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "check: every supply pin is connected"
}

# Every endpoint is timed. The asynchronous resets alone have no input delay:
# they are bounded by set_max_delay instead.
proc check_timed {asynchronous} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
  set faults {}
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning:*input ports missing set_input_delay*" $item]} continue
    if {$item in $asynchronous} continue
    lappend faults $item
  }
  if {[llength $faults]} {
    puts $text
    error "the constraints leave part of the design untimed"
  }
  puts "check: every endpoint is timed"
}

# Mean arrival at the registers' clock pins
proc register_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r +(-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Groups of sinks: their mean arrival, and the clock buffers below them
proc group_arrival {clock driver_pin corner} {
  set sum 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins $driver_pin] -endpoints_only] {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r +(-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

# Clock buffers below a group's driver, down to its registers
proc group_buffers {iterm} {
  set buffers {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $buffers
}

proc worst_load_slew {inst} {
  set worst 0.0
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/X]
  foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $load direction] ne "input"} continue
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Registers on the paths of the given ports must be clocked within limit of
# the clock's mean arrival at every corner, because the port budgets count
# from that mean. Reports each corner's worst register and returns the
# largest offset.
proc check_port_registers {clock ports limit report} {
  set registers {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$name eq "" || [string match *sdlclkp* [get_property $cell ref_name]]} continue
      lappend registers $name
    }
  }
  set registers [lsort -unique $registers]
  set fh [open $report w]
  set worst 0.0
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set mean [register_arrival $clock $corner]
    set corner_worst 0.0
    set corner_name ""
    foreach name $registers {
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq ""} continue
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      if {![regexp "\\($clock \\^\\) r +(-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} continue
      set offset [expr {($early + $late) / 2.0 - $mean}]
      puts $fh [format "%s %s %.3f" $corner $name $offset]
      if {abs($offset) > abs($corner_worst)} { set corner_worst $offset; set corner_name $name }
    }
    puts [format "check: %d port registers of %s at %s, mean arrival %.3f ns, worst offset %+.3f ns (%s)" \
      [llength $registers] $clock $corner $mean $corner_worst $corner_name]
    set worst [expr {max($worst, abs($corner_worst))}]
  }
  close $fh
  if {$worst > $limit} { error [format "a port register of %s lies %.3f ns from the mean arrival, over %.3f ns" $clock $worst $limit] }
  return $worst
}

# The net must reach its loads through a tree of buffers or inverters whose
# every net drives at most the given fanout.
proc check_buffer_tree {block name max_fanout} {
  set front [list [$block findNet $name]]
  set levels 0
  set sinks 0
  set worst 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?buf_} $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[regexp {__(clk)?inv_} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set worst [expr {max($worst, $fanout)}]
    }
    set front $next
    incr levels
  }
  puts "check: $name reaches $sinks loads over $levels levels, largest fanout $worst"
  if {$worst > $max_fanout} { error "$name drives a fanout of $worst, over $max_fanout: it has no buffer tree" }
}

# The router's report of what is left must exist and hold no violation.
proc check_route_report {report} {
  if {![file exists $report]} { error "the router wrote no report to $report" }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report]]
  puts "check: $violations router violations"
  if {$violations} { error "$violations router violations are left, see $report" }
}

# Guide boxes of every net in a guide file
proc read_guide_boxes {guide_file} {
  set boxes [dict create]
  set fh [open $guide_file]
  set name ""
  while {[gets $fh line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} { set name $line; continue }
    if {[llength $line] == 5} { dict lappend boxes $name [lrange $line 0 3] }
  }
  close $fh
  return $boxes
}

# The detour limit: guides over 1.5 times the pins' half perimeter plus
# 200 um
proc route_detoured {length span} {
  expr {$length > 1.5 * $span + [ord::microns_to_dbu 200.0]}
}

# Half perimeter of a net's pins and ports, and the box of its pins with a
# 20 um margin; empty for a net of fewer than two pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} { return {} }
  set margin [ord::microns_to_dbu 20.0]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  list [expr {$x1 - $x0 + $y1 - $y0}] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Length of a net's global-route guides along their long sides
proc guide_length {guides} {
  set length 0
  foreach guide $guides {
    lassign $guide x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# Clock branch nets on their global routes
# The trunk's buffers sit far apart, and a branch that the router sends
# round a crowded channel mouth clocks its whole region late: in run 76 the
# west row 1 branch took 2.5 mm for 0.7 mm, and its groups came 0.4 to
# 0.6 ns after the mean. The taps' nets reach a dozen loads or more, so
# their trees are left out.
proc check_trunk_routes {block guide_file report} {
  set boxes [read_guide_boxes $guide_file]
  set out [open $report w]
  set count 0
  set misses 0
  dict for {name guides} $boxes {
    if {![string match clock_branch_* $name]} continue
    incr count
    set length [guide_length $guides]
    set span [lindex [net_span [$block findNet $name]] 0]
    set detoured [route_detoured $length $span]
    incr misses $detoured
    puts $out [format "%-40s guides %7.1f um, pins' half perimeter %7.1f um, %s" $name \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] [expr {$detoured ? "over" : "ok"}]]
  }
  close $out
  if {!$count} { error "trunk routes: no branch net in $guide_file" }
  puts "check: $count clock branch nets routed, $misses over 1.5 times their span plus 200 um"
  if {$misses} { error "trunk routes: $misses clock branch nets detour (see $report)" }
}
