# Global-route detours against the detailed route
# Lists every clock branch and signal net whose guides run over 1.5 times
# its pins' half perimeter plus 200 um (the global route stage's detour
# limit), with its routed length, and counts those that the detailed route
# takes within 1.3 times the half perimeter plus 100 um: detours of the
# global route's alone, which make its estimate pessimistic.
source flow/checks.tcl
read_db $::env(DETOUR_LAYOUT)
set block [ord::get_db_block]
set boxes [read_guide_boxes $::env(DETOUR_GUIDES)]
if {![dict size $boxes]} { error "route detours: no guides in $::env(DETOUR_GUIDES)" }
set out [open $::env(DETOUR_REPORT) w]
puts $out [format "%-40s %10s %10s %10s  %s" net "guides um" "span um" "routed um" "detailed route"]
set over 0
set straight 0
set nets 0
dict for {name guides} $boxes {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route detours: net $name of the guides is not in the routed layout" }
  if {![string match clock_branch_* $name] && [$net getSigType] ne "SIGNAL"} continue
  set measure [net_span $net]
  if {![llength $measure]} continue
  incr nets
  set length [guide_length $guides]
  set span [lindex $measure 0]
  if {![route_detoured $length $span]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "route detours: net $name has guides but no routed wire" }
  set routed [$wire getLength]
  set is_straight [expr {$routed <= 1.3 * $span + [ord::microns_to_dbu 100.0]}]
  incr over
  incr straight $is_straight
  puts $out [format "%-40s %10.1f %10.1f %10.1f  %s" $name [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] \
    [ord::dbu_to_microns $routed] [expr {$is_straight ? "straight" : "long too"}]]
}
close $out
if {!$nets} { error "route detours: no signal net found" }
puts "route detours: $nets nets, $over over the detour limit in the global route, $straight of them straight in the detailed route"
