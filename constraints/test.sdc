# The bridge's own scan ports

# Chain 15 holds the link-side registers and the other fifteen the core side.
# The stitching script makes the same split.
set core_scan_inputs [get_ports {dft_si[0] dft_si[1] dft_si[2] dft_si[3] dft_si[4] dft_si[5] dft_si[6] dft_si[7]
  dft_si[8] dft_si[9] dft_si[10] dft_si[11] dft_si[12] dft_si[13] dft_si[14]}]
set core_scan_outputs [get_ports {dft_so[0] dft_so[1] dft_so[2] dft_so[3] dft_so[4] dft_so[5] dft_so[6] dft_so[7]
  dft_so[8] dft_so[9] dft_so[10] dft_so[11] dft_so[12] dft_so[13] dft_so[14]}]
set link_scan_inputs [get_ports {dft_si[15]}]
set link_scan_outputs [get_ports {dft_so[15]}]

set core_scan_clock [at_mean_arrival clk_core]
set link_scan_clock [at_mean_arrival clk_link]
set_input_delay {*}$core_scan_clock -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_scan_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_scan_clock -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_scan_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$link_scan_clock -max $scan_port_delay $link_scan_inputs
set_input_delay {*}$link_scan_clock -min 0.0 $link_scan_inputs
set_output_delay {*}$link_scan_clock -max $scan_port_delay $link_scan_outputs
set_output_delay {*}$link_scan_clock -min 0.0 $link_scan_outputs
