# Power of every instance of the routed netlist over one simulated window

read_liberty $::env(POWER_CELL_LIB)
foreach lib $::env(POWER_SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design sibuyan_scb

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 7
report_power -instances [get_cells *] -digits 7 > $::env(POWER_INSTANCES)

# Activity of the clock nets' drivers
set pins [open $::env(POWER_CLOCK_PINS)]
set activity [open $::env(POWER_ACTIVITY) w]
foreach name [split [string trim [read $pins]] "\n"] {
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  puts $activity "$name [get_property $object activity]"
}
close $pins
close $activity
