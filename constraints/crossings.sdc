# Crossings between clk_core and clk_link

# The clocks are asynchronous. Gray pointers, FIFO words and handshake flags
# cross through two-stage synchronizers, so each crossing is bounded by
# crossing_delay, which the mode's file sets, with the latencies ignored, to
# keep the bits of a Gray word within one cycle of each other.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# Hold between unrelated edges has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# The same bound from the link side.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
# Hold between unrelated edges has no meaning.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
