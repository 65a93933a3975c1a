# Link to the test access controller, on clk_link

set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set link_outputs [get_ports {link_in_ready link_out_valid link_out_data[*]}]

set link_clock [at_mean_arrival clk_link]
set_input_delay {*}$link_clock -max 8.0 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 8.0 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs
