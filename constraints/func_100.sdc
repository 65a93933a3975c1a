# Functional mode of the 100 MHz grade: core clock at 100 MHz, link clock at 50 MHz, test inputs idle
source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [info script]]
set core_period 10.0
set link_period 20.0

source $constraints_dir/clocks.sdc

# Test mode is held low in functional operation.
set_case_analysis 0 [get_ports dft_mode]
# So is the scan enable, which shuts the scan paths and leaves the clock gates
# to their enables.
set_case_analysis 0 [get_ports dft_se]

source $constraints_dir/loads.sdc
source $constraints_dir/link.sdc
# The chain budgets stay at 6.9 ns, since the flight across the die does not
# shrink with the period.
source $constraints_dir/chains.sdc
# The scan ports carry nothing in functional mode. A short budget keeps their
# paths timed without pulling the chain ends toward the west edge.
set scan_port_delay 2.0
source $constraints_dir/test.sdc
# The reset pins reach only the synchronizers in this mode, within one core
# period.
set reset_delay 10.0
source $constraints_dir/resets.sdc
# One period of the faster clock, the core's.
set crossing_delay 10.0
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
