# Drivers and loads of the ports

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {link_in_ready link_out_valid link_out_data[*]}]
set_load 0.010 [get_ports {dft_so[*]}]
set_load 0.020 [get_ports {ch*_si[*] ch*_se ch*_ce}]
