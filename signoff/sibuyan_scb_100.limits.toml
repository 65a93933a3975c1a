# Sibuyan-SCB at the 100 MHz speed grade: the specification's limits for the
# same flat top level, laid out once and judged at both grades
kind = "block"
kit = "sky130hd"
cells = 68000                  # twice the planned 34,000 placed cells

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # power grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # each pattern buffer macro
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0   # the fail buffer macro

# Clocks by mode: the core at 100 MHz, the link still at 50 MHz because the
# test access controller sets it, scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Link ports: the test access controller is adjacent
[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Chain ports: the flight across the die does not shrink with the period
[[timing.port]]
name = "ch*"
modes = ["func", "shift"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

# Throughput, from the workload run of the testbench at a 10 ns core period.
# Buffer mode shifts every core clock. Streaming keeps the 80 MHz grade's
# rate of one shift per 87.5 ns, since the 50 MHz link delivers a row every
# 80 ns (86.7 ns with three-row packets); the stream figure is taken over
# patterns of 64 rows or more, where packet phase adds at most 0.05 clocks.
[[goal]]
figure = "bench_buffer_clocks_per_shift"
max = 1.0

[[goal]]
figure = "bench_stream_clocks_per_shift"
max = 8.75

# Outline at the specification's 46% utilization, as at 80 MHz
[[goal]]
figure = "die_area_um2"
max = 3470000
