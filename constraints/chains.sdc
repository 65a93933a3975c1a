# Scan chains of the core groups, on clk_core

set chain_inputs [get_ports {ch*_so[*]}]
set chain_outputs [get_ports {ch*_si[*] ch*_se ch*_ce}]

set chain_clock [at_mean_arrival clk_core]
set_input_delay {*}$chain_clock -max 6.9 $chain_inputs
set_input_delay {*}$chain_clock -min 0.0 $chain_inputs
set_output_delay {*}$chain_clock -max 6.9 $chain_outputs
set_output_delay {*}$chain_clock -min 0.0 $chain_outputs
