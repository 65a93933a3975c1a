include = "signoff/sibuyan_scb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sibuyan_scb.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
lef = "build/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
sources.VDD = [["met5", 0.80, 38.08], ["met5", 1990.54, 38.08], ["met5", 0.80, 65.28], ["met5", 1990.54, 65.28], ["met5", 0.80, 92.48], ["met5", 1990.54, 92.48], ["met5", 0.80, 119.68], ["met5", 1990.54, 119.68], ["met5", 0.80, 146.88], ["met5", 1990.54, 146.88], ["met5", 0.80, 174.08], ["met5", 1990.54, 174.08], ["met5", 0.80, 201.28], ["met5", 1990.54, 201.28], ["met5", 0.80, 228.48], ["met5", 1990.54, 228.48], ["met5", 0.80, 255.68], ["met5", 1990.54, 255.68], ["met5", 0.80, 282.88], ["met5", 1990.54, 282.88], ["met5", 0.80, 310.08], ["met5", 1990.54, 310.08], ["met5", 0.80, 337.28], ["met5", 1990.54, 337.28], ["met5", 0.80, 364.48], ["met5", 1990.54, 364.48], ["met5", 0.80, 391.68], ["met5", 1990.54, 391.68], ["met5", 0.80, 418.88], ["met5", 1990.54, 418.88], ["met5", 0.80, 446.08], ["met5", 1990.54, 446.08], ["met5", 0.80, 473.28], ["met5", 1990.54, 473.28], ["met5", 0.80, 500.48], ["met5", 1990.54, 500.48], ["met5", 0.80, 527.68], ["met5", 1990.54, 527.68], ["met5", 0.80, 554.88], ["met5", 1990.54, 554.88], ["met5", 0.80, 582.08], ["met5", 1990.54, 582.08], ["met5", 0.80, 609.28], ["met5", 1990.54, 609.28], ["met5", 0.80, 636.48], ["met5", 1990.54, 636.48], ["met5", 0.80, 663.68], ["met5", 1990.54, 663.68], ["met5", 0.80, 690.88], ["met5", 1990.54, 690.88], ["met5", 0.80, 718.08], ["met5", 1990.54, 718.08], ["met5", 0.80, 745.28], ["met5", 1990.54, 745.28], ["met5", 0.80, 772.48], ["met5", 1990.54, 772.48], ["met5", 0.80, 799.68], ["met5", 1990.54, 799.68], ["met5", 0.80, 826.88], ["met5", 1990.54, 826.88], ["met5", 0.80, 854.08], ["met5", 1990.54, 854.08], ["met5", 0.80, 881.28], ["met5", 1990.54, 881.28], ["met5", 0.80, 908.48], ["met5", 1990.54, 908.48], ["met5", 0.80, 935.68], ["met5", 1990.54, 935.68], ["met5", 0.80, 962.88], ["met5", 1990.54, 962.88], ["met5", 0.80, 990.08], ["met5", 1990.54, 990.08], ["met5", 0.80, 1017.28], ["met5", 1990.54, 1017.28], ["met5", 0.80, 1044.48], ["met5", 1990.54, 1044.48], ["met5", 0.80, 1071.68], ["met5", 1990.54, 1071.68], ["met5", 0.80, 1098.88], ["met5", 1990.54, 1098.88], ["met5", 0.80, 1126.08], ["met5", 1990.54, 1126.08], ["met5", 0.80, 1153.28], ["met5", 1990.54, 1153.28], ["met5", 0.80, 1180.48], ["met5", 1990.54, 1180.48], ["met5", 0.80, 1207.68], ["met5", 1990.54, 1207.68], ["met5", 0.80, 1234.88], ["met5", 1990.54, 1234.88], ["met5", 0.80, 1262.08], ["met5", 1990.54, 1262.08], ["met5", 0.80, 1289.28], ["met5", 1990.54, 1289.28], ["met5", 0.80, 1316.48], ["met5", 1990.54, 1316.48], ["met5", 0.80, 1343.68], ["met5", 1990.54, 1343.68], ["met5", 0.80, 1370.88], ["met5", 1990.54, 1370.88], ["met5", 0.80, 1398.08], ["met5", 1990.54, 1398.08], ["met5", 0.80, 1425.28], ["met5", 1990.54, 1425.28], ["met5", 0.80, 1452.48], ["met5", 1990.54, 1452.48], ["met5", 0.80, 1479.68], ["met5", 1990.54, 1479.68], ["met5", 0.80, 1506.88], ["met5", 1990.54, 1506.88], ["met5", 0.80, 1534.08], ["met5", 1990.54, 1534.08], ["met5", 0.80, 1561.28], ["met5", 1990.54, 1561.28], ["met5", 0.80, 1588.48], ["met5", 1990.54, 1588.48], ["met5", 0.80, 1615.68], ["met5", 1990.54, 1615.68], ["met5", 0.80, 1642.88], ["met5", 1990.54, 1642.88], ["met5", 0.80, 1670.08], ["met5", 1990.54, 1670.08], ["met5", 0.80, 1697.28], ["met5", 1990.54, 1697.28], ["met5", 0.80, 1724.48], ["met5", 1990.54, 1724.48], ["met5", 0.80, 1751.68], ["met5", 1990.54, 1751.68], ["met5", 0.80, 1778.88], ["met5", 1990.54, 1778.88], ["met5", 0.80, 1806.08], ["met5", 1990.54, 1806.08], ["met5", 0.80, 1833.28], ["met5", 1990.54, 1833.28], ["met5", 0.80, 1860.48], ["met5", 1990.54, 1860.48], ["met5", 0.80, 1887.68], ["met5", 1990.54, 1887.68], ["met5", 0.80, 1914.88], ["met5", 1990.54, 1914.88], ["met5", 0.80, 1942.08], ["met5", 1990.54, 1942.08], ["met5", 0.80, 1969.28], ["met5", 1990.54, 1969.28]]
sources.VSS = [["met5", 0.80, 24.48], ["met5", 1990.54, 24.48], ["met5", 0.80, 51.68], ["met5", 1990.54, 51.68], ["met5", 0.80, 78.88], ["met5", 1990.54, 78.88], ["met5", 0.80, 106.08], ["met5", 1990.54, 106.08], ["met5", 0.80, 133.28], ["met5", 1990.54, 133.28], ["met5", 0.80, 160.48], ["met5", 1990.54, 160.48], ["met5", 0.80, 187.68], ["met5", 1990.54, 187.68], ["met5", 0.80, 214.88], ["met5", 1990.54, 214.88], ["met5", 0.80, 242.08], ["met5", 1990.54, 242.08], ["met5", 0.80, 269.28], ["met5", 1990.54, 269.28], ["met5", 0.80, 296.48], ["met5", 1990.54, 296.48], ["met5", 0.80, 323.68], ["met5", 1990.54, 323.68], ["met5", 0.80, 350.88], ["met5", 1990.54, 350.88], ["met5", 0.80, 378.08], ["met5", 1990.54, 378.08], ["met5", 0.80, 405.28], ["met5", 1990.54, 405.28], ["met5", 0.80, 432.48], ["met5", 1990.54, 432.48], ["met5", 0.80, 459.68], ["met5", 1990.54, 459.68], ["met5", 0.80, 486.88], ["met5", 1990.54, 486.88], ["met5", 0.80, 514.08], ["met5", 1990.54, 514.08], ["met5", 0.80, 541.28], ["met5", 1990.54, 541.28], ["met5", 0.80, 568.48], ["met5", 1990.54, 568.48], ["met5", 0.80, 595.68], ["met5", 1990.54, 595.68], ["met5", 0.80, 622.88], ["met5", 1990.54, 622.88], ["met5", 0.80, 650.08], ["met5", 1990.54, 650.08], ["met5", 0.80, 677.28], ["met5", 1990.54, 677.28], ["met5", 0.80, 704.48], ["met5", 1990.54, 704.48], ["met5", 0.80, 731.68], ["met5", 1990.54, 731.68], ["met5", 0.80, 758.88], ["met5", 1990.54, 758.88], ["met5", 0.80, 786.08], ["met5", 1990.54, 786.08], ["met5", 0.80, 813.28], ["met5", 1990.54, 813.28], ["met5", 0.80, 840.48], ["met5", 1990.54, 840.48], ["met5", 0.80, 867.68], ["met5", 1990.54, 867.68], ["met5", 0.80, 894.88], ["met5", 1990.54, 894.88], ["met5", 0.80, 922.08], ["met5", 1990.54, 922.08], ["met5", 0.80, 949.28], ["met5", 1990.54, 949.28], ["met5", 0.80, 976.48], ["met5", 1990.54, 976.48], ["met5", 0.80, 1003.68], ["met5", 1990.54, 1003.68], ["met5", 0.80, 1030.88], ["met5", 1990.54, 1030.88], ["met5", 0.80, 1058.08], ["met5", 1990.54, 1058.08], ["met5", 0.80, 1085.28], ["met5", 1990.54, 1085.28], ["met5", 0.80, 1112.48], ["met5", 1990.54, 1112.48], ["met5", 0.80, 1139.68], ["met5", 1990.54, 1139.68], ["met5", 0.80, 1166.88], ["met5", 1990.54, 1166.88], ["met5", 0.80, 1194.08], ["met5", 1990.54, 1194.08], ["met5", 0.80, 1221.28], ["met5", 1990.54, 1221.28], ["met5", 0.80, 1248.48], ["met5", 1990.54, 1248.48], ["met5", 0.80, 1275.68], ["met5", 1990.54, 1275.68], ["met5", 0.80, 1302.88], ["met5", 1990.54, 1302.88], ["met5", 0.80, 1330.08], ["met5", 1990.54, 1330.08], ["met5", 0.80, 1357.28], ["met5", 1990.54, 1357.28], ["met5", 0.80, 1384.48], ["met5", 1990.54, 1384.48], ["met5", 0.80, 1411.68], ["met5", 1990.54, 1411.68], ["met5", 0.80, 1438.88], ["met5", 1990.54, 1438.88], ["met5", 0.80, 1466.08], ["met5", 1990.54, 1466.08], ["met5", 0.80, 1493.28], ["met5", 1990.54, 1493.28], ["met5", 0.80, 1520.48], ["met5", 1990.54, 1520.48], ["met5", 0.80, 1547.68], ["met5", 1990.54, 1547.68], ["met5", 0.80, 1574.88], ["met5", 1990.54, 1574.88], ["met5", 0.80, 1602.08], ["met5", 1990.54, 1602.08], ["met5", 0.80, 1629.28], ["met5", 1990.54, 1629.28], ["met5", 0.80, 1656.48], ["met5", 1990.54, 1656.48], ["met5", 0.80, 1683.68], ["met5", 1990.54, 1683.68], ["met5", 0.80, 1710.88], ["met5", 1990.54, 1710.88], ["met5", 0.80, 1738.08], ["met5", 1990.54, 1738.08], ["met5", 0.80, 1765.28], ["met5", 1990.54, 1765.28], ["met5", 0.80, 1792.48], ["met5", 1990.54, 1792.48], ["met5", 0.80, 1819.68], ["met5", 1990.54, 1819.68], ["met5", 0.80, 1846.88], ["met5", 1990.54, 1846.88], ["met5", 0.80, 1874.08], ["met5", 1990.54, 1874.08], ["met5", 0.80, 1901.28], ["met5", 1990.54, 1901.28], ["met5", 0.80, 1928.48], ["met5", 1990.54, 1928.48], ["met5", 0.80, 1955.68], ["met5", 1990.54, 1955.68], ["met5", 0.80, 1982.88], ["met5", 1990.54, 1982.88]]
