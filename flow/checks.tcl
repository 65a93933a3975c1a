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
