# Standard-cell power of the routed netlist over one simulated window

read_liberty $::env(POWER_CELL_LIB)
foreach lib $::env(POWER_SRAM_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design sibuyan_scb

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
