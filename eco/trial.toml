# Trial patch on the release 1.4 base (run 54): one function-neutral change
# with a spare of each kind, to prove the metal-only stage and its sign-off

name = "trial"
base = "run 54"
function_neutral = true
reason = "trial of the metal-only stage: hold delay on the ten worst hold endpoints at ff, a register and a gate cloned to split their loads"

# The ten endpoints with the least hold slack at ff in the sign-off run on
# the base (run 56, 0.049 to 0.076 ns, the same ten in both modes), each to
# reach at least 0.10 ns. All ten are scan data inputs, each fed by the
# register before it in its chain.
[[delay]]
pin = "u_fail_logger.work_mismatch[5]$_DFFE_PP_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_link_tx.g_entry[7].word[52]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "g_channel\\[11\\].u_channel.chain_mask\\[44\\]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_decoder.rows_open$_DFFE_PP0P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_link_tx.g_entry[5].word[50]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_decoder.row_in_pattern[1]$_DFFE_PP0P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "g_channel\\[9\\].u_channel.chain_mask\\[11\\]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_fail_logger.stage_mismatch[4][66]$_DFFE_PP_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_link_tx.g_entry[6].word[18]$_DFF_P_/SCD"
cell = "sky130_fd_sc_hd__dlygate4sd3_1"

[[delay]]
pin = "u_fail_logger.result_shift[0]$_DFFE_PP0P_/SCD"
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
