# Scan shift: both clocks at 25 MHz, test mode and scan enable high
source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [info script]]
set core_period 40.0
set link_period 40.0

source $constraints_dir/clocks.sdc

# Test mode is held high in shift, so the reset synchronizers pass the reset
# pins through and the SRAMs are deselected.
set_case_analysis 1 [get_ports dft_mode]
# The scan enable is held high too, which selects the scan paths and opens
# every clock gate.
set_case_analysis 1 [get_ports dft_se]

source $constraints_dir/loads.sdc
source $constraints_dir/link.sdc
source $constraints_dir/chains.sdc
set scan_port_delay 10.0
source $constraints_dir/test.sdc
# In test mode the resets reach every register's clear, the channel clock
# gates' too (about 10.2 ns at the slow corner), so shift keeps 12.5 ns at
# both speed grades rather than a core period of the faster one.
set reset_delay 12.5
source $constraints_dir/resets.sdc
# Both grades share this file, and it keeps the 12.5 ns crossing bound of
# the 80 MHz grade, tighter than a shift period.
set crossing_delay 12.5
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
