# Pins by edge: link and test on the west, the core groups' channels on the
# north, east and south edges in channel order, each channel's pins as si, so,
# se and ce, bit 0 first.

proc pin_key {name} {
  regexp {^ch(\d+)_(si|so|se|ce)(?:\[(\d+)\])?$} $name -> channel kind bit
  if {$bit eq ""} { set bit 0 }
  return [list $channel [lsearch {si so se ce} $kind] $bit]
}

proc channel_sort {a b} {
  foreach x [pin_key $a] y [pin_key $b] {
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return 0
}

set channel_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^ch\d+_} $name]} {
    lappend channel_pins $name
  } else {
    lappend west_pins $name
  }
}
set channel_pins [lsort -command channel_sort $channel_pins]
foreach name $channel_pins {
  lappend pins_of([lindex [pin_key $name] 0]) $name
}
set channels [llength [array names pins_of]]
set north_count [expr {($channels + 2) / 3}]
set east_count [expr {($channels - $north_count + 1) / 2}]
set south_count [expr {$channels - $north_count - $east_count}]

# Pins on a track of their layer, snapped from the place that an even
# spread gives.
proc track_position {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_row {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer met2 -location [list [track_position $position 0.23 0.46] $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer met2 -location [list [track_position $position 0.23 0.46] 0] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer met3 -location [list $die_width [track_position $position 0.34 0.68]] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer met3 -location [list 0 [track_position $position 0.34 0.68]] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# North: channels west to east over the whole core width
set span [expr {($core_x1 - $core_x0) / $north_count}]
for {set index 0} {$index < $north_count} {incr index} {
  set from [expr {$core_x0 + $index * $span}]
  place_row $pins_of($index) north $from [expr {$from + $span}]
}

# East: north to south, so each slot counts down
set span [expr {($core_y1 - $core_y0) / $east_count}]
for {set index 0} {$index < $east_count} {incr index} {
  set channel [expr {$north_count + $index}]
  set from [expr {$core_y1 - $index * $span}]
  place_row $pins_of($channel) east $from [expr {$from - $span}]
}

# South: east to west
set span [expr {($core_x1 - $core_x0) / $south_count}]
for {set index 0} {$index < $south_count} {incr index} {
  set channel [expr {$north_count + $east_count + $index}]
  set from [expr {$core_x1 - $index * $span}]
  place_row $pins_of($channel) south $from [expr {$from - $span}]
}

# West, north to south above the fail macro: the link, its clock and reset,
# then the core clock and reset, then the test ports.
proc west_rank {name} {
  set order {rst_link_n clk_link link_in_valid link_in_data link_in_ready link_out_valid link_out_data
    link_out_ready clk_core rst_core_n dft_mode dft_se dft_si dft_so}
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} { set bit 0 }
  set rank [lsearch $order $base]
  if {$rank < 0} { error "port $name has no place on the west edge" }
  return [expr {$rank * 1000 + $bit}]
}
set west_pins [lsort -command {apply {{a b} { expr {[west_rank $a] - [west_rank $b]} }}} $west_pins]
set west_top [expr {$core_y1 - 20}]
set west_bottom [expr {$core_y0 + $macro_halo + $fail_height + 20}]
place_row $west_pins west $west_top $west_bottom
