# Trial patch on the release 1.4 base (run 54): one function-neutral change
# with a spare of each kind, to prove the metal-only stage and its sign-off

name = "trial"
base = "run 54"
function_neutral = true
reason = "trial of the metal-only stage: hold delay on the ten worst hold endpoints at ff, a register and a gate cloned to split their loads"

# The ten endpoints with the least hold slack at ff in either mode on the
# base's ECO timing (0.064 to 0.073 ns), each to reach at least 0.10 ns.
# On an output port the delay goes ahead of the port's buffer.
[[delay]]
pin = "u_fail_logger.work_mismatch[5]$_DFFE_PP_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch5_si[7]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch5_si[18]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_link_tx.g_entry[7].word[52]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch4_si[14]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch4_si[52]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch4_si[51]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch4_si[6]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch5_si[23]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "ch5_si[11]"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

# A register of the fail logger with 15 functional loads and the next scan
# cell: the eight farthest loads go to a spare flip-flop on the same data,
# clock and reset
[[clone]]
instance = "u_fail_logger.result_shift[0]$_DFFE_PP0P_"
cell = "sky130_fd_sc_hd__dfrtp_1"
loads = [
  "u_fail_logger._04958_/B2", "u_fail_logger._04944_/B2", "u_fail_logger._04929_/B2", "u_fail_logger._04916_/B2",
  "u_fail_logger._04850_/B2", "u_fail_logger._04862_/B2", "u_fail_logger._04874_/B2", "u_fail_logger._04834_/B2",
]

# A NAND of channel 6 with 15 loads, whose inputs come from two inv_2 and
# which has a spare NAND 21 um away: the six loads nearest that spare go to
# it, on the same inputs
[[clone]]
instance = "g_channel\\[6\\].u_channel._0889_"
cell = "sky130_fd_sc_hd__nand2_1"
loads = [
  "g_channel\\[6\\].u_channel._0916_/B1", "g_channel\\[6\\].u_channel._0890_/B1", "remap9315/B2",
  "g_channel\\[6\\].u_channel._0972_/B1", "g_channel\\[6\\].u_channel._0957_/B1", "remap9317/B2",
]

# The frozen check's logic rule takes cloned gates but not a cloned
# register: the registers that the moved loads feed read the spare
# flip-flop in place of result_shift[0], and count as changed. They are the
# ones that the check names.
[frozen_except]
names = [
  "u_fail_logger.stage_shift[0][0]", "u_fail_logger.stage_shift[1][0]", "u_fail_logger.stage_shift[2][0]",
  "u_fail_logger.stage_shift[3][0]", "u_fail_logger.stage_shift[6][0]", "u_fail_logger.stage_shift[7][0]",
  "u_fail_logger.stage_shift[8][0]", "u_fail_logger.stage_shift[9][0]",
]
reason = "registers of the fail logger whose data input reads the clone of result_shift[0] through a moved load; the clone takes the original's data, clock and reset, which the equivalence check proves"
