# Floorplan of sibuyan_scb

source flow/setup.tcl
source flow/checks.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design sibuyan_scb
read_constraints
set_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
proc snap {value grid} { expr {round(ceil($value / $grid - 1e-9)) * $grid} }

# Macros by master
set pattern_macros {}
set fail_macros {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend pattern_macros $inst }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend fail_macros $inst }
  }
}
if {[llength $pattern_macros] != 8 || [llength $fail_macros] != 1} {
  error "expected eight pattern macros and one fail macro, found [llength $pattern_macros] and [llength $fail_macros]"
}
set fail_macro [lindex $fail_macros 0]
set pattern_master [[lindex $pattern_macros 0] getMaster]
set pattern_width [um [$pattern_master getWidth]]
set pattern_height [um [$pattern_master getHeight]]
set fail_width [um [[$fail_macro getMaster] getWidth]]
set fail_height [um [[$fail_macro getMaster] getHeight]]

# Macro slots and orientations
# Macro m holds row bits 32m+31:32m. Rows count from the north. The south row
# is swapped so that macro 7, which carries channels 12 and 13, lies west.
# Rows 1 and 3 are mirrored, so rows 0 and 1 share a write channel, rows 1
# and 2 read into the middle channel and rows 2 and 3 share the other write
# channel. The east column is mirrored in Y as well, so that the read port's
# side pins (addr1, csb1, on the east edge in R0) face the spine in both
# columns. The engine's R0 register drives them in all eight macros on every
# shift, within the fixed read latency, while the write port's side pins take
# the decoder's slower word writes from the outer strips.
proc macro_index {inst} {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no macro index in [$inst getName]"
  }
  return $index
}
foreach inst $pattern_macros {
  set index [macro_index $inst]
  set row [expr {$index / 2}]
  set column [expr {($index % 2) ^ ($row == 3)}]
  set macro_slot($row,$column) $inst
}
foreach {row column orientation} {0 0 R0 0 1 MY 1 0 MX 1 1 R180 2 0 R0 2 1 MY 3 0 MX 3 1 R180} {
  set slot_orientation($row,$column) $orientation
}
set fail_orientation MX

# Routing tracks
set horizontal_tracks_per_um 0.0
foreach {layer usable} {met1 0.5 met3 0.8} {
  set pitch [um [[$tech findLayer $layer] getPitchY]]
  set horizontal_tracks_per_um [expr {$horizontal_tracks_per_um + $usable / $pitch}]
}
set vertical_tracks_per_um 0.0
foreach {layer usable} {met2 0.5 met4 0.8} {
  set pitch [um [[$tech findLayer $layer] getPitchX]]
  set vertical_tracks_per_um [expr {$vertical_tracks_per_um + $usable / $pitch}]
}

# Nets at a macro edge as placed. A pin's own net that reaches nothing else
# (the write ports' dout0) needs no track.
proc edge_nets {inst orientation side} {
  set height [[$inst getMaster] getHeight]
  if {$orientation in {MX R180}} { set side [dict get {north south south north} $side] }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box [[$iterm getMTerm] getBBox]
    if {($side eq "south" && [$box yMin] < 2000) || ($side eq "north" && [$box yMax] > $height - 2000)} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Channel index of a channel's cells and pins, and the edge that holds it
set channels 0
foreach bterm [$block getBTerms] {
  if {[regexp {^ch(\d+)_} [$bterm getName] -> index]} { set channels [expr {max($channels, $index + 1)}] }
}
set north_count [expr {($channels + 2) / 3}]
set east_count [expr {($channels - $north_count + 1) / 2}]
proc channel_edge {index} {
  global north_count east_count
  expr {$index < $north_count ? "north" : ($index < $north_count + $east_count ? "east" : "south")}
}

# Regions of the cells
# The west strip holds the link FIFOs, the reset synchronizers and the
# handshakes, the spine the decoder, engine and fail logger. The row
# registers count with the array, the edge registers and channels with their
# edge.
set link_units {u_link_rx u_link_tx u_core_handshake u_link_handshake u_core_reset_sync u_link_reset_sync u_link_core_reset_sync u_root_gate}
set spine_units {u_decoder u_engine u_fail_logger u_pattern_buffer}
array set region {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name .] 0]
  if {[[$inst getMaster] isBlock]} {
    set region($inst) [expr {$inst eq $fail_macro ? "spine" : "array"}]
  } elseif {$unit in $link_units} {
    set region($inst) west
  } elseif {$unit in $spine_units} {
    set region($inst) spine
  } elseif {[regexp {^g_channel\[(\d+)\]} $name -> index]} {
    set region($inst) [channel_edge $index]
  } elseif {[regexp {^g_mask_edge\[(\d+)\]} $name -> index]} {
    set region($inst) [lindex {north east south} $index]
  } elseif {[regexp {^u_row_dist\.edge_field\[(\d+)\]} $name -> bit]} {
    set region($inst) [channel_edge [expr {$bit / 18}]]
  } elseif {$unit eq "u_row_dist"} {
    set region($inst) array
  } elseif {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    lappend unplaced $inst
  }
}
proc bterm_region {bterm} {
  if {[regexp {^ch(\d+)_} [$bterm getName] -> index]} { return [channel_edge $index] }
  return west
}
proc net_regions {net} {
  global region
  set regions {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists region($inst)]} { lappend regions $region($inst) }
  }
  foreach bterm [$net getBTerms] { lappend regions [bterm_region $bterm] }
  return $regions
}

# Synthesis moves much of the channels' XOR logic to the top level under
# plain names. Each such cell takes the region that most of its neighbours
# have, until no cell changes.
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set votes [dict create]
  foreach inst $unplaced {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach neighbour [net_regions $net] { dict incr votes $inst,$neighbour }
    }
  }
  set still {}
  foreach inst $unplaced {
    set best ""
    set most 0
    foreach candidate {west spine array north east south} {
      if {[dict exists $votes $inst,$candidate] && [dict get $votes $inst,$candidate] > $most} {
        set most [dict get $votes $inst,$candidate]
        set best $candidate
      }
    }
    if {$best eq ""} { lappend still $inst } else { set region($inst) $best }
  }
  set unplaced $still
}
foreach inst $unplaced { set region($inst) spine }

# The FIFO read muxes are part of the decoder after synthesis, but the
# placer puts a gate whose inputs all come from the FIFO entries beside them.
# Such gates count as west, or the 520 entry nets would be taken to cross
# the west column.
proc driven_from {net} {
  global region
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [expr {[info exists region([$iterm getInst])] ? $region([$iterm getInst]) : ""}] }
  }
  foreach bterm [$net getBTerms] { return [bterm_region $bterm] }
  return ""
}
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![info exists region($inst)] || $region($inst) ne "spine" || [[$inst getMaster] isBlock]} continue
    if {[regexp {__(s?e?df|dl)} [[$inst getMaster] getName]]} continue
    set inputs 0
    set west_inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      incr inputs
      if {[driven_from $net] eq "west"} { incr west_inputs }
    }
    if {$inputs && $inputs == $west_inputs} {
      set region($inst) west
      incr moved
    }
  }
}

# Nets by the regions that they join
foreach kind {west_through east_through spine_north spine_south} { set $kind 0 }
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set regions [lsort -unique [net_regions $net]]
  if {[llength $regions] < 2} continue
  set west [expr {"west" in $regions}]
  set spine [expr {"spine" in $regions}]
  if {$west} { incr west_through }
  if {($west || $spine) && "east" in $regions} { incr east_through }
  if {$spine && "north" in $regions} { incr spine_north }
  if {$spine && "south" in $regions} { incr spine_south }
}

# Nets between the west strip and the spine cross the west column, and nets
# between either of them and the east channels cross the east column. Only
# the north strip and the three row channels lead into the spine, since the
# fail macro closes its south end, so each of these four passages carries a
# quarter of the larger count on top of its own nets.
set passage_nets [expr {max($west_through, $east_through) / 4.0}]
puts [format "floorplan: %d nets cross the west column and %d the east column, %.0f a passage" \
  $west_through $east_through $passage_nets]
puts [format "floorplan: %d nets join the spine to the north channels and %d to the south channels" \
  $spine_north $spine_south]

# Row channels
set minimum_strip 40.0
set minimum_channel 60.0
for {set row 0} {$row < 3} {incr row} {
  set nets {}
  foreach column {0 1} {
    set below [expr {$row + 1}]
    lappend nets {*}[edge_nets $macro_slot($row,$column) $slot_orientation($row,$column) south]
    lappend nets {*}[edge_nets $macro_slot($below,$column) $slot_orientation($below,$column) north]
  }
  set count [llength [lsort -unique $nets]]
  set channel_nets($row) [expr {$count + $passage_nets}]
  set channel_height($row) [expr {max($minimum_channel, $channel_nets($row) / $horizontal_tracks_per_um)}]
  puts [format "floorplan: channel below macro row %d carries %d edge nets, %.1f um" $row $count $channel_height($row)]
}

# Strips along the core edges hold the channels beside their ports, and the
# west strip the link. Each is as deep as its cells need at the strip density,
# and the north and south strips also as deep as the nets along them: those
# of the facing macro edge, the passage's share, and half of the spine's nets
# to that edge, which spread both ways from the spine.
set strip_density 0.5
set placed_share 1.18
foreach edge {north east south west} { set edge_area($edge) 0.0 }
foreach inst [$block getInsts] {
  if {![info exists region($inst)] || $region($inst) ni {north east south west}} continue
  set master [$inst getMaster]
  set edge_area($region($inst)) [expr {$edge_area($region($inst)) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach {edge row spine_nets} [list north 0 $spine_north south 3 $spine_south] {
  set nets {}
  foreach column {0 1} { lappend nets {*}[edge_nets $macro_slot($row,$column) $slot_orientation($row,$column) $edge] }
  set strip_nets($edge) [expr {[llength [lsort -unique $nets]] + $passage_nets + $spine_nets / 2.0}]
}

# The spine's nets to the south strip, and the fail macro's read pins, which
# face that strip, pass beside the fail macro on the vertical layers, half
# on each side.
set fail_read [llength [edge_nets $fail_macro $fail_orientation south]]
set macro_halo 20.0
set fail_gap [expr {max($macro_halo, ($spine_south + $fail_read) / 2.0 / $vertical_tracks_per_um)}]
set spine_width [expr {$fail_width + 2 * $fail_gap}]

# The strips beside the columns carry half as many nets across each macro
# row as the busiest channel carries along it.
set row_crossing [expr {max($channel_nets(0), $channel_nets(1), $channel_nets(2)) / 2.0}]
set upright_passage [expr {$row_crossing / $vertical_tracks_per_um}]

# Margins on the site and row grids
set margin_x 11.04
set margin_y 10.88
set array_height [expr {4 * $pattern_height + $channel_height(0) + $channel_height(1) + $channel_height(2)}]
set core_height_guess [expr {$array_height + 2 * $minimum_strip}]
set core_width_guess [expr {2 * $pattern_width + $spine_width + 2 * $minimum_strip}]
set north_depth [expr {max($minimum_strip, $strip_nets(north) / $horizontal_tracks_per_um,
  $edge_area(north) * $placed_share / $strip_density / $core_width_guess)}]
set south_depth [expr {max($minimum_strip, $strip_nets(south) / $horizontal_tracks_per_um,
  $edge_area(south) * $placed_share / $strip_density / $core_width_guess)}]
set east_depth [expr {max($minimum_strip, $upright_passage, $edge_area(east) * $placed_share / $strip_density / $core_height_guess)}]
set west_strip [expr {max($minimum_strip, $upright_passage, $edge_area(west) * $placed_share / $strip_density / $core_height_guess)}]
set array_width [expr {2 * $pattern_width + $spine_width}]

# Grow the edge strips until the free area holds the cells at the target
# utilization. Scan, taps and repair come on top of the netlist's area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area [expr {8 * $pattern_width * $pattern_height + $fail_width * $fail_height}]
set placed_area [expr {$cell_area * $placed_share}]
# The target is the one that the project check holds the placed layout to.
regexp {target_pct\s*=\s*([\d.]+)} [read [open flow/floorplan.toml]] -> target_pct
set target_utilization [expr {$target_pct / 100.0}]
while 1 {
  set core_width [expr {$west_strip + $array_width + $east_depth}]
  set core_height [expr {$south_depth + $array_height + $north_depth}]
  set utilization [expr {$placed_area / ($core_width * $core_height - $macro_area)}]
  if {$utilization <= $target_utilization} break
  set north_depth [expr {$north_depth + 2.72}]
  set south_depth [expr {$south_depth + 2.72}]
  set east_depth [expr {$east_depth + 2.72}]
}

# Snap the outline to rows and sites
set site_width 0.46
set row_height 2.72
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f, cells %.0f um2, expected utilization %.1f%%" \
  $die_width $die_height $aspect $cell_area [expr {100 * $utilization}]]
puts [format "floorplan: strips north %.1f, south %.1f, east %.1f, west %.1f um, spine %.1f um with %.1f um beside the fail macro" \
  $north_depth $south_depth $east_depth $west_strip $spine_width $fail_gap]
if {$aspect > 1.2} { error "aspect ratio $aspect is over 1.2" }

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/tracks.tcl
set_layers

# Macro placement
# The fail macro sits at the south end of the spine, above the south strip,
# mirrored so that its write pins face the logger above it.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc put_macro {inst x y orientation} {
  set x [snap $x 0.46]
  set y [snap $y 0.01]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set array_x0 [expr {$core_x0 + $west_strip}]
set spine_x0 [expr {$array_x0 + $pattern_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
put_macro $fail_macro [expr {$spine_x0 + $fail_gap}] [expr {$core_y0 + $south_depth}] $fail_orientation

set row_top [expr {$core_y1 - $north_depth}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$row_top - $pattern_height}]
  foreach column {0 1} x [list $array_x0 $spine_x1] {
    put_macro $macro_slot($row,$column) $x $y $slot_orientation($row,$column)
  }
  if {$row < 3} {
    set row_top [expr {$y - $channel_height($row)}]
    set channel_span($row) [list $row_top $y]
  }
}
foreach inst [concat $pattern_macros $fail_macro] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The placer would fill the gaps beside the fail macro, which the spine's
# upright routes to the south strip need. Soft blockages keep them clear of
# all but buffers. The rest of the spine holds logic.
set fail_top [expr {$core_y0 + $south_depth + $fail_height}]
set blocked {}
foreach {x0 x1} [list $spine_x0 [expr {$spine_x0 + $fail_gap}] [expr {$spine_x1 - $fail_gap}] $spine_x1] {
  lappend blocked [list $x0 [expr {$core_y0 + $south_depth}] $x1 $fail_top]
}

# The row channels are kept clear of logic over their whole length in both
# columns. The placer drew the link FIFOs and the decoder's FIFO side into
# the west channels between their ports and the spine, up to 38% of a
# channel's area, and the east channels' logic, the row registers and some
# of the fail logger into the east channels toward the spine. The channels'
# mouths then had no tracks left for the SRAM reads and the passage nets
# that run along them or turn into the strips there, and the global route
# sent such nets round the macros through the strips and the next channel,
# up to 2.3 mm for 0.5 mm, where the detailed route took them straight.
# The strips and the spine have room for that logic.
for {set row 0} {$row < 3} {incr row} {
  lassign $channel_span($row) y0 y1
  lappend blocked [list $array_x0 $y0 $spine_x0 $y1] [list $spine_x1 $y0 [expr {$spine_x1 + $pattern_width}] $y1]
}
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

check_macros $block

source flow/pins.tcl

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

source flow/pdn.tcl
source flow/scan_swap.tcl
check_supplies $block

write_db $::env(LAYOUT_DIR)/2_floorplan.odb
write_def $::env(LAYOUT_DIR)/2_floorplan.def
