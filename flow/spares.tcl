# Spare cells, placed at their clusters' centres and fixed (Sibuyan-SCB
# specification, Spare cells). Sourced by the placement stage after global placement.

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set first_row_y [lindex $rows 0 0]

set mix {}
set high {}
set clusters {}
foreach line [split [exec python3 scripts/spare_cells.py flow/spares.toml flow/spare_clusters.toml] \n] {
  switch [lindex $line 0] {
    tie { set tie_master [lindex $line 1] }
    high { lappend high [lindex $line 1] }
    cell { lappend mix [lindex $line 1] [lindex $line 2] }
    cluster { lappend clusters [lrange $line 1 3] }
  }
}

# Occupied sites of every row: fixed cells, macros and hard blockages
set occupied [dict create]
proc mark_occupied {box} {
  global occupied first_row_y row_height site_width rows
  set first [expr {max(0, ([$box yMin] - $first_row_y) / $row_height)}]
  set last [expr {min([llength $rows] - 1, ([$box yMax] - 1 - $first_row_y) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { mark_occupied [$inst getBBox] }
}
# Soft blockages keep the placer's logic out of the row channels, whose
# buffers still need spares within reach.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { mark_occupied [$blockage getBBox] }
}

proc free_span {index x_min x_max} {
  global occupied
  if {![dict exists $occupied $index]} { return 1 }
  foreach span [dict get $occupied $index] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Cells of a cluster go from west to east in a span of about 24 um per row,
# in the rows nearest the centre. The tie cell keeps an empty site on each
# side, because conb_1 breaks npc.2 beside some cells.
set span_width [ord::microns_to_dbu 24.0]
set spares 0
foreach cluster $clusters {
  lassign $cluster name center_x center_y
  set center_x [ord::microns_to_dbu $center_x]
  set center_y [ord::microns_to_dbu $center_y]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_${name}_tie]
  set low_net [odb::dbNet_create $block spare_${name}_lo]
  set high_net [odb::dbNet_create $block spare_${name}_hi]
  [$tie findITerm LO] connect $low_net
  [$tie findITerm HI] connect $high_net
  set cells [list [list $tie 1]]
  set index 0
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format spare_%s_%02d $name $index]]
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $master_name eq "sky130_fd_sc_hd__diode_2"} continue
        set net $low_net
        foreach pattern $high {
          if {[string match $pattern $master_name/[[$iterm getMTerm] getName]]} { set net $high_net }
        }
        $iterm connect $net
      }
      lappend cells [list $inst 0]
    }
  }
  # Tie cell in the middle of the first row
  set cells [linsert [lrange $cells 1 end] 3 [lindex $cells 0]]

  # Rows that the macros split hold several segments: only those that take
  # the whole span count.
  set nearest [lsort -integer -index 1 [lmap entry $rows {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] > $center_x - $span_width / 2 || [$box xMax] < $center_x + $span_width / 2} continue
    list [lindex $entry 1] [expr {abs([lindex $entry 0] + $row_height / 2 - $center_y)}] [expr {([lindex $entry 0] - $first_row_y) / $row_height}]
  }]]
  set placed 0
  foreach entry [lrange $nearest 0 80] {
    lassign $entry row distance row_index
    if {$placed == [llength $cells]} break
    set row_box [$row getBBox]
    set x [expr {$center_x - $span_width / 2}]
    set x [expr {[$row_box xMin] + max(0, ($x - [$row_box xMin]) / $site_width) * $site_width}]
    set x_end [expr {$x + $span_width}]
    while {$placed < [llength $cells]} {
      lassign [lindex $cells $placed] inst padded
      set pad [expr {$padded ? $site_width : 0}]
      set width [expr {2 * $pad + [[$inst getMaster] getWidth]}]
      if {$x + $width > $x_end || $x + $width > [$row_box xMax]} break
      if {[free_span $row_index $x [expr {$x + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + $pad}] [$row_box yMin]
        $inst setPlacementStatus FIRM
        if {![string match *dfrtp* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        dict lappend occupied $row_index [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        incr placed
      } else {
        set x [expr {$x + $site_width}]
      }
    }
  }
  if {$placed < [llength $cells]} { error "spares: cluster $name found room for $placed of [llength $cells] cells" }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  incr spares [llength $cells]
}
puts "spares: $spares cells in [llength $clusters] clusters, fixed"
