# Release 1.5 on the release 1.4 base (run 54): the fail flag in STATUS
# and the metal revision in ID, on metal alone (Sibuyan-SCB specification,
# Metal revisions)

name = "fail_seen"
base = "run 54"
function_neutral = false
reason = "release 1.5: STATUS bit 4 fail_seen, sticky and set by every counted fail record, and ID metal revision 1"

# Cluster c28 lies under the west link's output nets, and a spare used there
# reroutes nets whose met1 crosses it: in the first build net687 (a buffer
# of link_out_data[22], at 0.36 pF against its limit of 0.36 pF on the base)
# then broke its capacitance and slew limits
avoid_clusters = ["c28"]

# From the project's root, each applied to a copy of its tree
rtl_patch = "eco/fail_seen.diff"
model_patch = "eco/fail_seen_model.diff"
bench_patch = "eco/fail_seen_tb.diff"

# The release's own targets on the patched layout
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 1.5

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 1.5

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.0

# Metal alone: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bench must see a clear that beats a new record
[[fault]]
patch = "eco/faults/fail_seen_clear_wins.patch"
build = "make metal-eco-sources ECO_PATCH=eco/fail_seen.toml"
fails = "bench"
