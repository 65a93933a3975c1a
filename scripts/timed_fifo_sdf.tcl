# Delays of a unit netlist at one corner, and the reset paths into a FIFO's write side

read_liberty $::env(TIMED_LIB)
read_verilog $::env(TIMED_NETLIST)
link_design $::env(TIMED_TOP)
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(TIMED_SDC)

write_sdf -divider . -digits 4 $::env(TIMED_SDF)

# Reset fall to the clock gate enables and to the write pointer's inputs, by
# way of the ready register that the reset clears where there is one. The
# reset is timed as if launched by the write side's clock edge, so required
# minus arrival is the least time that the reset must fall ahead of an edge to
# reach that pin in time.
set reset [get_ports $::env(TIMED_RESET_PORT)]
set ready {}
if {$::env(TIMED_READY_PIN) ne ""} {
  set ready [get_pins -quiet -hierarchical $::env(TIMED_READY_PIN)]
}
set through [expr {[llength $ready] ? [list -through $ready] : {}}]
set gates [get_pins -quiet -hierarchical $::env(TIMED_GATE_PINS)]
set pointer [get_pins -quiet -hierarchical $::env(TIMED_POINTER_PINS)]
foreach {label pins} [list gate $gates pointer $pointer] {
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach delay {max min} {
      set path [find_timing_paths -fall_from $reset {*}$through -to $pin -path_delay $delay -unconstrained]
      if {[llength $path] == 0} {
        puts "race $label $name $delay none"
        continue
      }
      set path [lindex $path 0]
      set arrival [expr {[$path data_arrival_time] * 1e9}]
      set required [expr {[$path data_required_time] * 1e9}]
      puts "race $label $name $delay arrival $arrival required $required"
    }
  }
}

report_checks -fall_from $reset {*}$through -to $gates -unconstrained -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -fall_from $reset {*}$through -to $pointer -unconstrained -format full_clock_expanded -fields {slew cap} -digits 3
