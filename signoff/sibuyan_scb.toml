include = ["signoff/sibuyan_scb.limits.toml", "signoff/sibuyan_scb.shared.toml"]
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

# Hand-off views, committed as 'make views' builds them for the layout
# ('make views-commit' copies them into views/; a metal-only patch's
# configuration names the folder of its own views)
[[rebuilt]]
committed = "views/sibuyan_scb.lef"
built = "$build/views/sibuyan_scb.lef"

[[rebuilt]]
committed = "views/sibuyan_scb__ss_100C_1v60.lib"
built = "$build/views/sibuyan_scb__ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/sibuyan_scb__tt_025C_1v80.lib"
built = "$build/views/sibuyan_scb__tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/sibuyan_scb__ff_n40C_1v95.lib"
built = "$build/views/sibuyan_scb__ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/sibuyan_scb_shift__ss_100C_1v60.lib"
built = "$build/views/sibuyan_scb_shift__ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/sibuyan_scb_shift__tt_025C_1v80.lib"
built = "$build/views/sibuyan_scb_shift__tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/sibuyan_scb_shift__ff_n40C_1v95.lib"
built = "$build/views/sibuyan_scb_shift__ff_n40C_1v95.lib"

# Planted faults that the bench must catch at this grade's core period: a
# clear of STATUS.fail_seen that beats a record counted in the same cycle,
# and the fail logger's pending channels kept through a core reset and the
# flush's clear
[[fault]]
patch = "tests/faults/fail_seen_clear_wins.patch"
fails = "bench:run/test=config_order"

[[fault]]
patch = "tests/faults/work_pending_no_clear.patch"
fails = "bench:run/test=burst_reset"
