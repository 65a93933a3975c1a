# Standard-cell power of a layout stage over a fixed activity window
# Clock and signal nets take the activity of the window where their names
# match the netlist that it was recorded on, and the tool's defaults where
# they don't, so stages and trial trees compare on the same activity.

source flow/setup.tcl
read_liberty $::env(POWER_CELL_LIB)
foreach lib $sram_libs { read_liberty $lib }
read_lef $orfs_platform/lef/sky130_fd_sc_hd.tlef
read_lef $orfs_platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $sram_lefs { read_lef $lef }
read_db $::env(STAGE_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_estimates
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
