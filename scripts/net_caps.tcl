# Wire capacitance and routed length of every signal net, with the slow
# corner's worst setup slack, on estimates or on extracted parasitics

source flow/setup.tcl
read_corner_libraries
read_db $::env(CAPS_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_corner_estimates
set_layers

if {[info exists ::env(CAPS_SPEF)] && $::env(CAPS_SPEF) ne ""} {
  read_spef -corner slow $::env(CAPS_SPEF)
} else {
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
set out [open $::env(CAPS_OUT) w]
puts $out [format "wns %.4f" [sta::worst_slack -corner slow -max]]

# Length is the detailed route's, and is left out where the net has none.
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  set timing_net [get_nets -quiet $name]
  if {[llength $timing_net] != 1} {
    incr missing
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "-" : [format %.2f [expr {double([$wire getLength]) / $microns}]]}]
  set capacitance [expr {[$timing_net wire_capacitance $scene max] * 1e15}]
  puts $out [format "%s\t%s\t%.5f" $name $length $capacitance]
}
puts $out "missing $missing"
close $out
