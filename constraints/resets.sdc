# Asynchronous resets

set reset_ports [get_ports {rst_core_n rst_link_n}]

# The resets have no clock. Their way to the synchronizers, and in test mode to
# every register's clear, is bounded by reset_delay instead, which the mode's
# file sets.
set_max_delay $reset_delay -ignore_clock_latency -from $reset_ports
# A reset can change at any time, so a hold check against a clock means nothing.
set_false_path -hold -from $reset_ports
