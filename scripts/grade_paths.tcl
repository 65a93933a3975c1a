# Setup paths of a placed or clock-tree database by class, at the slow corner
#
# Reads LAYOUT (a .odb) and the functional constraints that FUNC_SDC names,
# and writes REPORT in sections that scripts/grade_paths.py reads. With
# CLOCK_TREE=1 the clocks are propagated and the port budgets count from the
# mean arrival, as after the flow's tree stage.

source flow/setup.tcl
read_libraries
read_db $::env(LAYOUT)
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} { set ::clock_tree_built 1 }
read_constraints
set_estimates
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc section {name} {
  puts $::report "== $name"
}
proc paths {args} {
  with_output_to_variable text { report_checks -path_delay max -digits 3 {*}$args }
  puts $::report [string trimright $text]
}
proc each_port {ports args} {
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    puts $::report "-- $port"
    paths {*}$args [get_ports $port]
  }
}

section header
puts $report "layout $::env(LAYOUT)"
puts $report "constraints [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : {constraints/func.sdc}}]"
puts $report "clocks [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"
foreach clock {clk_core clk_link} {
  puts $report [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
  puts $report [format "mean_arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}

# Registers, without the SRAMs, which have a class of their own
set register_clocks {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    if {[get_full_name $cell] ni [lmap macro $macros { get_full_name $macro }]} { lappend macros $cell }
  } else {
    lappend register_clocks $pin
  }
}
set sram_outputs [get_pins -of_objects $macros -filter "direction == output"]
puts $report "macros [llength $macros]"
puts $report "sram_output_pins [llength $sram_outputs]"
puts $report "register_clock_pins [llength $register_clocks]"

# Every endpoint inside the block that a register reaches, with the worst
# path of each group in full
section registers
paths -from $register_clocks -to [get_cells *] -group_path_count 100000 -endpoint_path_count 1 -format end
section register_worst
paths -from $register_clocks -to [get_cells *] -group_path_count 1

# Chain ports, one worst path a port
section chain_inputs
each_port [get_ports {ch*_so[*]}] -from
section chain_outputs
each_port [get_ports {ch*_si[*] ch*_se ch*_ce}] -to

# SRAM reads
section sram_reads
paths -through $sram_outputs -group_path_count 100000 -endpoint_path_count 1 -format end
section sram_worst
paths -through $sram_outputs -group_path_count 1

# Reset pins and crossings, under their bounds
section resets
each_port [get_ports {rst_core_n rst_link_n}] -from
section crossings
foreach {from to} {clk_core clk_link clk_link clk_core} {
  puts $report "-- $from $to"
  paths -from [get_clocks $from] -to [get_clocks $to]
}

# Link ports
section link_inputs
each_port [get_ports {link_in_valid link_in_data[*] link_out_ready}] -from
section link_outputs
each_port [get_ports {link_in_ready link_out_valid link_out_data[*]}] -to

section end
close $report
