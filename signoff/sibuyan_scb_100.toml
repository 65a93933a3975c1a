include = ["signoff/sibuyan_scb_100.limits.toml", "signoff/sibuyan_scb.shared.toml"]
design = "design_100.json"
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
sdc = ["constraints/func_100.sdc"]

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

# No [[rebuilt]] entries: this grade's hand-off views come with its own layout.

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
