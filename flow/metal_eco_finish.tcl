# The patched layout: database, netlist, extraction, timing and antennas

source flow/setup.tcl
source flow/checks.tcl
source flow/extract.tcl
read_corner_libraries
read_def $::env(ECO_DIR)/spliced.def
set ::clock_tree_built 1
read_constraints
set_corner_estimates
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

global_connect
check_placement
check_supplies $block
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

write_db $::env(LAYOUT_DIR)/eco.odb
write_def $::env(LAYOUT_DIR)/eco.def
write_verilog $::env(LAYOUT_DIR)/eco.v

extract_corners eco
report_stage eco
read_sdc constraints/shift.sdc
report_stage eco_shift
read_constraints

# Each delayed pin's hold slack at the fast corner, against the patch's aim
set fh [open $reports/eco_patch_pins.txt w]
foreach line [split [exec python3 scripts/eco_patch.py $::env(ECO_PATCH)] \n] {
  if {[lindex $line 0] ne "delay"} continue
  set name [lindex $line 1]
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  puts $fh [format "%s hold %.3f ns setup %.3f ns" [lindex $line 1] \
    [get_property $pin slack_min] [get_property $pin slack_max]]
}
close $fh
puts [exec cat $reports/eco_patch_pins.txt]

# The base meets every slew, capacitance and fanout limit, so a patch must too
set limit_misses 0
foreach stage {eco eco_shift} {
  set fh [open $reports/${stage}_limits.txt]
  incr limit_misses [regexp -all VIOLATED [read $fh]]
  close $fh
}
if {$antennas} { error "$antennas nets break the antenna rules" }
if {$limit_misses} { error "$limit_misses pins break a slew, capacitance or fanout limit ($reports/eco_limits.txt)" }
