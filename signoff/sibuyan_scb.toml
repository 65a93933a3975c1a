include = "signoff/sibuyan_scb.limits.toml"
design = "design.json"
patience = 4

# The build folder, so that a run can judge a layout built elsewhere
# (make passes its BUILD)
[vars]
build = "build"

[files]
synth = "$build/synth/sibuyan_scb.synth.v"
def = "$build/layout/eco.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout uses copies of the SRAM LEFs that give every input pin a gate
# area, so that antenna repair protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ch*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The bridge's own scan ports carry data only in shift mode, at the 10 ns
# budget of the plan. In functional mode they are idle and keep a short
# budget of 2 ns, so that their paths stay timed.
[[timing.port]]
name = "dft_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dft_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.macro_pin]]
name = [
  "u_pattern_buffer.g_macro*.u_sram.u_macro/addr0*",
  "u_pattern_buffer.g_macro*.u_sram.u_macro/addr1*",
  "u_pattern_buffer.g_macro*.u_sram.u_macro/wmask0*",
  "u_fail_logger.u_fail_buffer.u_macro/addr0*",
  "u_fail_logger.u_fail_buffer.u_macro/addr1*",
  "u_fail_logger.u_fail_buffer.u_macro/wmask0*",
]
reason = "the SRAM views limit address and mask transitions to 0.04 ns, the edge of their own tables, which no sky130_fd_sc_hd driver meets at the slow corner; these pins are held to the constraints' 1.5 ns instead"

# Scan flip-flops and chains are made in layout; the ports stand in the RTL
# with dft_so tied low and dft_si unread.
[[inserted]]
hold = { dft_se = 0 }
ports = ["dft_si*", "dft_so*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into 16 chains after the first global placement"

[power]
mode = "func"
# Feed points at both die-edge ends of every met5 strap, from scripts/power_sources.py
sources.VDD = [["met5", 0.80, 38.08], ["met5", 2282.64, 38.08], ["met5", 0.80, 65.28], ["met5", 2282.64, 65.28], ["met5", 0.80, 92.48], ["met5", 2282.64, 92.48], ["met5", 0.80, 119.68], ["met5", 2282.64, 119.68], ["met5", 0.80, 146.88], ["met5", 2282.64, 146.88], ["met5", 0.80, 174.08], ["met5", 2282.64, 174.08], ["met5", 0.80, 201.28], ["met5", 2282.64, 201.28], ["met5", 0.80, 228.48], ["met5", 2282.64, 228.48], ["met5", 0.80, 255.68], ["met5", 2282.64, 255.68], ["met5", 0.80, 282.88], ["met5", 2282.64, 282.88], ["met5", 0.80, 310.08], ["met5", 2282.64, 310.08], ["met5", 0.80, 337.28], ["met5", 2282.64, 337.28], ["met5", 0.80, 364.48], ["met5", 2282.64, 364.48], ["met5", 0.80, 391.68], ["met5", 2282.64, 391.68], ["met5", 0.80, 418.88], ["met5", 2282.64, 418.88], ["met5", 0.80, 446.08], ["met5", 2282.64, 446.08], ["met5", 0.80, 473.28], ["met5", 2282.64, 473.28], ["met5", 0.80, 500.48], ["met5", 2282.64, 500.48], ["met5", 0.80, 527.68], ["met5", 2282.64, 527.68], ["met5", 0.80, 554.88], ["met5", 2282.64, 554.88], ["met5", 0.80, 582.08], ["met5", 2282.64, 582.08], ["met5", 0.80, 609.28], ["met5", 2282.64, 609.28], ["met5", 0.80, 636.48], ["met5", 2282.64, 636.48], ["met5", 0.80, 663.68], ["met5", 2282.64, 663.68], ["met5", 0.80, 690.88], ["met5", 2282.64, 690.88], ["met5", 0.80, 718.08], ["met5", 2282.64, 718.08], ["met5", 0.80, 745.28], ["met5", 2282.64, 745.28], ["met5", 0.80, 772.48], ["met5", 2282.64, 772.48], ["met5", 0.80, 799.68], ["met5", 2282.64, 799.68], ["met5", 0.80, 826.88], ["met5", 2282.64, 826.88], ["met5", 0.80, 854.08], ["met5", 2282.64, 854.08], ["met5", 0.80, 881.28], ["met5", 2282.64, 881.28], ["met5", 0.80, 908.48], ["met5", 2282.64, 908.48], ["met5", 0.80, 935.68], ["met5", 2282.64, 935.68], ["met5", 0.80, 962.88], ["met5", 2282.64, 962.88], ["met5", 0.80, 990.08], ["met5", 2282.64, 990.08], ["met5", 0.80, 1017.28], ["met5", 2282.64, 1017.28], ["met5", 0.80, 1044.48], ["met5", 2282.64, 1044.48], ["met5", 0.80, 1071.68], ["met5", 2282.64, 1071.68], ["met5", 0.80, 1098.88], ["met5", 2282.64, 1098.88], ["met5", 0.80, 1126.08], ["met5", 2282.64, 1126.08], ["met5", 0.80, 1153.28], ["met5", 2282.64, 1153.28], ["met5", 0.80, 1180.48], ["met5", 2282.64, 1180.48], ["met5", 0.80, 1207.68], ["met5", 2282.64, 1207.68], ["met5", 0.80, 1234.88], ["met5", 2282.64, 1234.88], ["met5", 0.80, 1262.08], ["met5", 2282.64, 1262.08], ["met5", 0.80, 1289.28], ["met5", 2282.64, 1289.28], ["met5", 0.80, 1316.48], ["met5", 2282.64, 1316.48], ["met5", 0.80, 1343.68], ["met5", 2282.64, 1343.68], ["met5", 0.80, 1370.88], ["met5", 2282.64, 1370.88], ["met5", 0.80, 1398.08], ["met5", 2282.64, 1398.08], ["met5", 0.80, 1425.28], ["met5", 2282.64, 1425.28], ["met5", 0.80, 1452.48], ["met5", 2282.64, 1452.48], ["met5", 0.80, 1479.68], ["met5", 2282.64, 1479.68], ["met5", 0.80, 1506.88], ["met5", 2282.64, 1506.88], ["met5", 0.80, 1534.08], ["met5", 2282.64, 1534.08], ["met5", 0.80, 1561.28], ["met5", 2282.64, 1561.28], ["met5", 0.80, 1588.48], ["met5", 2282.64, 1588.48], ["met5", 0.80, 1615.68], ["met5", 2282.64, 1615.68], ["met5", 0.80, 1642.88], ["met5", 2282.64, 1642.88], ["met5", 0.80, 1670.08], ["met5", 2282.64, 1670.08], ["met5", 0.80, 1697.28], ["met5", 2282.64, 1697.28], ["met5", 0.80, 1724.48], ["met5", 2282.64, 1724.48], ["met5", 0.80, 1751.68], ["met5", 2282.64, 1751.68], ["met5", 0.80, 1778.88], ["met5", 2282.64, 1778.88], ["met5", 0.80, 1806.08], ["met5", 2282.64, 1806.08], ["met5", 0.80, 1833.28], ["met5", 2282.64, 1833.28], ["met5", 0.80, 1860.48], ["met5", 2282.64, 1860.48], ["met5", 0.80, 1887.68], ["met5", 2282.64, 1887.68], ["met5", 0.80, 1914.88], ["met5", 2282.64, 1914.88], ["met5", 0.80, 1942.08], ["met5", 2282.64, 1942.08], ["met5", 0.80, 1969.28], ["met5", 2282.64, 1969.28], ["met5", 0.80, 1996.48], ["met5", 2282.64, 1996.48], ["met5", 0.80, 2023.68], ["met5", 2282.64, 2023.68], ["met5", 0.80, 2050.88], ["met5", 2282.64, 2050.88], ["met5", 0.80, 2078.08], ["met5", 2282.64, 2078.08], ["met5", 0.80, 2105.28], ["met5", 2282.64, 2105.28], ["met5", 0.80, 2132.48], ["met5", 2282.64, 2132.48], ["met5", 0.80, 2159.68], ["met5", 2282.64, 2159.68], ["met5", 0.80, 2186.88], ["met5", 2282.64, 2186.88], ["met5", 0.80, 2214.08], ["met5", 2282.64, 2214.08], ["met5", 0.80, 2241.28], ["met5", 2282.64, 2241.28], ["met5", 0.80, 2268.48], ["met5", 2282.64, 2268.48], ["met5", 0.80, 2295.68], ["met5", 2282.64, 2295.68], ["met5", 0.80, 2322.88], ["met5", 2282.64, 2322.88], ["met5", 0.80, 2350.08], ["met5", 2282.64, 2350.08], ["met5", 0.80, 2377.28], ["met5", 2282.64, 2377.28], ["met5", 0.80, 2404.48], ["met5", 2282.64, 2404.48], ["met5", 0.80, 2431.68], ["met5", 2282.64, 2431.68]]
sources.VSS = [["met5", 0.80, 24.48], ["met5", 2282.64, 24.48], ["met5", 0.80, 51.68], ["met5", 2282.64, 51.68], ["met5", 0.80, 78.88], ["met5", 2282.64, 78.88], ["met5", 0.80, 106.08], ["met5", 2282.64, 106.08], ["met5", 0.80, 133.28], ["met5", 2282.64, 133.28], ["met5", 0.80, 160.48], ["met5", 2282.64, 160.48], ["met5", 0.80, 187.68], ["met5", 2282.64, 187.68], ["met5", 0.80, 214.88], ["met5", 2282.64, 214.88], ["met5", 0.80, 242.08], ["met5", 2282.64, 242.08], ["met5", 0.80, 269.28], ["met5", 2282.64, 269.28], ["met5", 0.80, 296.48], ["met5", 2282.64, 296.48], ["met5", 0.80, 323.68], ["met5", 2282.64, 323.68], ["met5", 0.80, 350.88], ["met5", 2282.64, 350.88], ["met5", 0.80, 378.08], ["met5", 2282.64, 378.08], ["met5", 0.80, 405.28], ["met5", 2282.64, 405.28], ["met5", 0.80, 432.48], ["met5", 2282.64, 432.48], ["met5", 0.80, 459.68], ["met5", 2282.64, 459.68], ["met5", 0.80, 486.88], ["met5", 2282.64, 486.88], ["met5", 0.80, 514.08], ["met5", 2282.64, 514.08], ["met5", 0.80, 541.28], ["met5", 2282.64, 541.28], ["met5", 0.80, 568.48], ["met5", 2282.64, 568.48], ["met5", 0.80, 595.68], ["met5", 2282.64, 595.68], ["met5", 0.80, 622.88], ["met5", 2282.64, 622.88], ["met5", 0.80, 650.08], ["met5", 2282.64, 650.08], ["met5", 0.80, 677.28], ["met5", 2282.64, 677.28], ["met5", 0.80, 704.48], ["met5", 2282.64, 704.48], ["met5", 0.80, 731.68], ["met5", 2282.64, 731.68], ["met5", 0.80, 758.88], ["met5", 2282.64, 758.88], ["met5", 0.80, 786.08], ["met5", 2282.64, 786.08], ["met5", 0.80, 813.28], ["met5", 2282.64, 813.28], ["met5", 0.80, 840.48], ["met5", 2282.64, 840.48], ["met5", 0.80, 867.68], ["met5", 2282.64, 867.68], ["met5", 0.80, 894.88], ["met5", 2282.64, 894.88], ["met5", 0.80, 922.08], ["met5", 2282.64, 922.08], ["met5", 0.80, 949.28], ["met5", 2282.64, 949.28], ["met5", 0.80, 976.48], ["met5", 2282.64, 976.48], ["met5", 0.80, 1003.68], ["met5", 2282.64, 1003.68], ["met5", 0.80, 1030.88], ["met5", 2282.64, 1030.88], ["met5", 0.80, 1058.08], ["met5", 2282.64, 1058.08], ["met5", 0.80, 1085.28], ["met5", 2282.64, 1085.28], ["met5", 0.80, 1112.48], ["met5", 2282.64, 1112.48], ["met5", 0.80, 1139.68], ["met5", 2282.64, 1139.68], ["met5", 0.80, 1166.88], ["met5", 2282.64, 1166.88], ["met5", 0.80, 1194.08], ["met5", 2282.64, 1194.08], ["met5", 0.80, 1221.28], ["met5", 2282.64, 1221.28], ["met5", 0.80, 1248.48], ["met5", 2282.64, 1248.48], ["met5", 0.80, 1275.68], ["met5", 2282.64, 1275.68], ["met5", 0.80, 1302.88], ["met5", 2282.64, 1302.88], ["met5", 0.80, 1330.08], ["met5", 2282.64, 1330.08], ["met5", 0.80, 1357.28], ["met5", 2282.64, 1357.28], ["met5", 0.80, 1384.48], ["met5", 2282.64, 1384.48], ["met5", 0.80, 1411.68], ["met5", 2282.64, 1411.68], ["met5", 0.80, 1438.88], ["met5", 2282.64, 1438.88], ["met5", 0.80, 1466.08], ["met5", 2282.64, 1466.08], ["met5", 0.80, 1493.28], ["met5", 2282.64, 1493.28], ["met5", 0.80, 1520.48], ["met5", 2282.64, 1520.48], ["met5", 0.80, 1547.68], ["met5", 2282.64, 1547.68], ["met5", 0.80, 1574.88], ["met5", 2282.64, 1574.88], ["met5", 0.80, 1602.08], ["met5", 2282.64, 1602.08], ["met5", 0.80, 1629.28], ["met5", 2282.64, 1629.28], ["met5", 0.80, 1656.48], ["met5", 2282.64, 1656.48], ["met5", 0.80, 1683.68], ["met5", 2282.64, 1683.68], ["met5", 0.80, 1710.88], ["met5", 2282.64, 1710.88], ["met5", 0.80, 1738.08], ["met5", 2282.64, 1738.08], ["met5", 0.80, 1765.28], ["met5", 2282.64, 1765.28], ["met5", 0.80, 1792.48], ["met5", 2282.64, 1792.48], ["met5", 0.80, 1819.68], ["met5", 2282.64, 1819.68], ["met5", 0.80, 1846.88], ["met5", 2282.64, 1846.88], ["met5", 0.80, 1874.08], ["met5", 2282.64, 1874.08], ["met5", 0.80, 1901.28], ["met5", 2282.64, 1901.28], ["met5", 0.80, 1928.48], ["met5", 2282.64, 1928.48], ["met5", 0.80, 1955.68], ["met5", 2282.64, 1955.68], ["met5", 0.80, 1982.88], ["met5", 2282.64, 1982.88], ["met5", 0.80, 2010.08], ["met5", 2282.64, 2010.08], ["met5", 0.80, 2037.28], ["met5", 2282.64, 2037.28], ["met5", 0.80, 2064.48], ["met5", 2282.64, 2064.48], ["met5", 0.80, 2091.68], ["met5", 2282.64, 2091.68], ["met5", 0.80, 2118.88], ["met5", 2282.64, 2118.88], ["met5", 0.80, 2146.08], ["met5", 2282.64, 2146.08], ["met5", 0.80, 2173.28], ["met5", 2282.64, 2173.28], ["met5", 0.80, 2200.48], ["met5", 2282.64, 2200.48], ["met5", 0.80, 2227.68], ["met5", 2282.64, 2227.68], ["met5", 0.80, 2254.88], ["met5", 2282.64, 2254.88], ["met5", 0.80, 2282.08], ["met5", 2282.64, 2282.08], ["met5", 0.80, 2309.28], ["met5", 2282.64, 2309.28], ["met5", 0.80, 2336.48], ["met5", 2282.64, 2336.48], ["met5", 0.80, 2363.68], ["met5", 2282.64, 2363.68], ["met5", 0.80, 2390.88], ["met5", 2282.64, 2390.88], ["met5", 0.80, 2418.08], ["met5", 2282.64, 2418.08], ["met5", 0.80, 2445.28], ["met5", 2282.64, 2445.28]]

# Clock-domain crossings, as the specification's Clocks and Resets sections
# give them
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset pin, asserted at once and released through two stages of clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_reset_sync.first_stage", "u_link_reset_sync.second_stage"]
reason = "the link reset pin, asserted at once and released through two stages of clk_link"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_handshake.clear", "u_core_handshake.stop", "u_link_handshake.clear", "u_link_handshake.stop"]
reason = "flush handshake flags, one register each, through two-stage synchronizers; the four states change one flag at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.write_gray", "u_link_rx.read_gray", "u_link_tx.write_gray", "u_link_tx.read_gray"]
gated_by = ["u_core_handshake.clear", "u_core_handshake.stop", "u_link_handshake.clear", "u_link_handshake.stop"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers, held at zero by the flush handshake while the other side does not read them"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.g_entry[*].word", "u_link_tx.g_entry[*].word"]
reason = "FIFO entries, read only at the entry that the synchronized write pointer shows to be full"
