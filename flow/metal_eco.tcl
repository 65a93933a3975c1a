# Metal-only change: spares taken off their ties and connected as the patch
# says, then the changed nets routed on met1 to met4 with every other wire
# held as it is

source flow/setup.tcl
read_libraries
read_def $::env(ECO_BASE)
set eco_dir $::env(ECO_DIR)
set patch_name $::env(ECO_NAME)
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for $name" }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: no pin $name" }
  return $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

# A spare is unused while its inputs are on its cluster's tie nets and its
# output is open.
proc unused_spare {inst} {
  if {![regexp {^spare_(c\d+)_\d+$} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} { return 0 }
  }
  return 1
}

# The unused spares of a type, each with its summed distance to the given
# points, nearest first: for a delay the points are the net's driver and
# the delayed pin, so that the detour through the spare stays short
proc spare_candidates {master points} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![unused_spare $inst]} continue
    lassign [center $inst] spare_x spare_y
    set distance 0
    foreach point $points {
      lassign $point x y
      set distance [expr {$distance + hypot($spare_x - $x, $spare_y - $y)}]
    }
    lappend candidates [list $distance $inst]
  }
  return [lsort -real -index 0 $candidates]
}

proc nearest_spare {master points} {
  set candidates [spare_candidates $master $points]
  if {![llength $candidates]} { error "eco: no unused spare $master" }
  lassign [lindex $candidates 0] distance inst
  puts [format "eco: %s takes %s, %.1f um summed from %d points" [$inst getName] $master \
    [expr {$distance / 1000.0}] [llength $points]]
  return $inst
}

# Where a net is driven from: its driving cell, or its input port
proc source_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [center [$driver getInst]] }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

set changed [dict create]
proc change {net} {
  global changed
  if {$net ne "NULL"} { dict set changed [$net getName] $net }
}

proc take_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      change [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::used_spares [$inst getName]
}

set new_nets 0
proc new_net {} {
  global block patch_name new_nets
  incr new_nets
  set net [odb::dbNet_create $block eco_${patch_name}_net$new_nets]
  change $net
  return $net
}

set base_cells [dict create]
foreach inst [$block getInsts] { dict set base_cells [$inst getName] 1 }

# The pin that a delay goes ahead of. For an output port that is the input
# of the port's buffer, which keeps driving the port and its load.
proc delayed_pin {pin_name} {
  if {[string first / $pin_name] >= 0} { return [find_iterm $pin_name] }
  set port [[ord::get_db_block] findBTerm $pin_name]
  if {$port eq "NULL"} { error "eco: no port $pin_name" }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "eco: port $pin_name has no driver" }
  set inputs [lmap iterm [[$driver getInst] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  if {[llength $inputs] != 1} { error "eco: the driver of port $pin_name is not a buffer" }
  return [lindex $inputs 0]
}

# Delays take their spares all at once: the longest detour (driver to
# spare to pin) is made as short as it can be by a bottleneck matching,
# since spares taken in the patch's order left the last ones far away
proc augment {item limit} {
  foreach candidate $::delay_candidates($item) {
    lassign $candidate distance inst
    if {$distance > $limit} { return 0 }
    if {[info exists ::visited($inst)]} continue
    set ::visited($inst) 1
    if {![info exists ::owner($inst)] || [augment $::owner($inst) $limit]} {
      set ::owner($inst) $item
      return 1
    }
  }
  return 0
}
proc match_delays {items limit} {
  array unset ::owner
  foreach item $items {
    array unset ::visited
    if {![augment $item $limit]} { return 0 }
  }
  return 1
}
proc assign_delays {lines} {
  set items {}
  set limits {}
  foreach line $lines {
    if {[lindex $line 0] ne "delay"} continue
    lassign $line - pin_name master
    set load [delayed_pin $pin_name]
    set points [list [source_point [$load getNet]] [center [$load getInst]]]
    set ::delay_candidates($pin_name) [spare_candidates $master $points]
    foreach candidate $::delay_candidates($pin_name) { lappend limits [lindex $candidate 0] }
    lappend items $pin_name
  }
  if {![llength $items]} return
  set limits [lsort -real -unique $limits]
  set low 0
  set high [expr {[llength $limits] - 1}]
  if {![match_delays $items [lindex $limits $high]]} { error "eco: too few unused spares for the delays" }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[match_delays $items [lindex $limits $middle]]} { set high $middle } else { set low [expr {$middle + 1}] }
  }
  match_delays $items [lindex $limits $low]
  foreach inst [array names ::owner] {
    set pin_name $::owner($inst)
    set ::delay_spare($pin_name) $inst
    foreach candidate $::delay_candidates($pin_name) {
      if {[lindex $candidate 1] eq $inst} {
        puts [format "eco: %s takes the delay of %s, %.1f um from driver to spare to pin" \
          [$inst getName] $pin_name [expr {[lindex $candidate 0] / 1000.0}]]
      }
    }
  }
  puts [format "eco: longest delay detour %.1f um" [expr {[lindex $limits $low] / 1000.0}]]
}

set patch_lines [split [exec python3 scripts/eco_patch.py $::env(ECO_PATCH)] \n]
assign_delays $patch_lines

set used_spares {}
foreach line $patch_lines {
  set kind [lindex $line 0]
  switch $kind {
    delay {
      # A spare delay cell between a pin and its net, as matched above
      lassign $line - pin_name master
      set load [delayed_pin $pin_name]
      set net [$load getNet]
      set spare $::delay_spare($pin_name)
      take_spare $spare
      set delayed [new_net]
      $load disconnect
      $load connect $delayed
      [output_iterm $spare] connect $delayed
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      change $net
    }
    clone {
      # A spare of the same function on the original's inputs, taking the
      # listed loads. An input that the original lacks, a reset of a
      # register without one, goes to the cluster's HI net.
      lassign $line - inst_name master
      set original [$block findInst $inst_name]
      if {$original eq "NULL"} { error "eco: no instance $inst_name" }
      set loads [lmap name [lrange $line 3 end] { find_iterm $name }]
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [center [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      # Nearest to the original, whose inputs it shares, and to the loads
      set spare [nearest_spare $master [list [center $original] \
        [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]]]
      regexp {^spare_(c\d+)_} [$spare getName] -> cluster
      take_spare $spare
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set source [$original findITerm [[$iterm getMTerm] getName]]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set net [$source getNet]
        } else {
          set net [$block findNet spare_${cluster}_hi]
        }
        $iterm connect $net
        change $net
      }
      set driven [[output_iterm $original] getNet]
      change $driven
      set split [new_net]
      [output_iterm $spare] connect $split
      foreach load $loads {
        if {[$load getNet] ne $driven} { error "eco: [[$load getInst] getName] is not a load of [$inst_name]" }
        $load disconnect
        $load connect $split
      }
    }
    connect {
      lassign $line - pin_name net_name
      set iterm [find_iterm $pin_name]
      set spare [$iterm getInst]
      if {[lsearch $used_spares [$spare getName]] < 0} {
        if {![unused_spare $spare]} { error "eco: [$spare getName] is not an unused spare" }
        take_spare $spare
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      change [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      change $net
    }
    reconnect {
      # A pin of the base moved to another net, as a functional patch needs
      # for a register whose logic changed
      lassign $line - pin_name net_name
      set iterm [delayed_pin $pin_name]
      if {[string match spare_* [[$iterm getInst] getName]]} { error "eco: $pin_name is a spare's pin, which connect takes" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco: no net $net_name for $pin_name" }
      change [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      change $net
    }
  }
}

# Spare inputs that the patch left open go back to LO
foreach name [lsort -unique $used_spares] {
  set inst [$block findInst $name]
  regexp {^spare_(c\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      set low [$block findNet spare_${cluster}_lo]
      $iterm connect $low
      change $low
    }
  }
}

# A net that the patch left without loads is removed, and its driver's
# output stays open: the cell is dead logic, as unused spares are
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {[string match spare_* $name] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] { $iterm disconnect }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  odb::dbNet_destroy $net
  dict unset changed $name
  puts "eco: $name has no load left and is removed"
}

# Changed nets lose their wires and are routed again whole
set fh [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $fh $name
}
close $fh
set fh [open $eco_dir/used_spares.txt w]
foreach name [lsort -unique $used_spares] { puts $fh "$name [[[$block findInst $name] getMaster] getName]" }
close $fh
puts "eco: [llength [lsort -unique $used_spares]] spares used, [dict size $changed] nets changed"
write_def $eco_dir/patched.def

# Every other routed net becomes a special net with its shapes, so that
# the router keeps clear of it and leaves it as it is. The router would
# otherwise move neighbours and clock trunks, whatever their wire type.
# A net whose met1 crosses a used spare is routed again instead,
# because the base routed over the spares' open pins and such a wire can
# leave a pin no access.
set spare_boxes {}
foreach name [lsort -unique $used_spares] {
  set box [[$block findInst $name] getBBox]
  lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc over_spare {shape} {
  foreach box $::spare_boxes {
    lassign $box x_min y_min x_max y_max
    if {[$shape xMin] < $x_max && [$shape xMax] > $x_min && [$shape yMin] < $y_max && [$shape yMax] > $y_min} { return 1 }
  }
  return 0
}
set held 0
set released {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  set shapes {}
  set blocking 0
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
      if {[[$via getBottomLayer] getName] eq "li1" && [over_spare $shape]} { set blocking 1 }
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list rect $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$layer getName] eq "met1" && [over_spare $shape]} { set blocking 1 }
    }
  }
  if {$blocking} {
    lappend released [$net getName]
    change $net
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes { odb::dbSBox_create $special_wire {*}[lrange $item 1 end] NONE }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "eco: [llength $released] nets over the used spares routed again: [join $released]"
set fh [open $eco_dir/changed_nets.txt w]
puts $fh [join [lsort [dict keys $changed]] \n]
close $fh
puts "eco: $held nets held as special wiring"

set_routing_layers -signal met1-met4 -clock met1-met4
global_route -guide_file $eco_dir/eco.guide
# Routing of the changed nets, unless the tool's hooks give a form that
# keeps its antenna cure to metal
proc route_changed_nets {args} {
  detailed_route {*}$args
}
if {[info exists ::env(ECO_HOOKS)]} { source $::env(ECO_HOOKS) }
route_changed_nets -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $eco_dir/eco_drc.rpt -verbose 1
set added [lmap inst [$block getInsts] { expr {[dict exists $base_cells [$inst getName]] ? [continue] : [$inst getName]} }]
if {[llength $added]} { error "eco: the route added cells: $added" }
# Only the changed nets' wiring is read back, so the held nets' shapes go
# before the DEF is written (some of their boxes have no DEF path form).
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
}
write_def $eco_dir/routed_changes.def
