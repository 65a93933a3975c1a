# Sibuyan-SCB

Sibuyan-SCB is a compressed-pattern scan test bridge for sky130 (the
sky130_fd_sc_hd cells and the kit's SRAM macros). It takes compressed
patterns from the test access controller over a 64-bit link on the west
edge, expands them into the scan chains of fourteen core groups on the
north, east and south edges, compacts and compares what comes back, and
returns fail records over the same link. The core clock is 80 MHz at the
slow corner and the link clock 50 MHz. The block is laid out flat, with
eight 512 x 32 pattern macros, one 256 x 32 fail macro and about 29,300
standard cells as placed, the decoder, engine and fail logger on a spine
between the two macro columns.

![Routed layout, run 95](runs/final.png)

**The design is not signed off.** The sources at the head of this branch
carry release 1.5's function with repairs of the reset handling at the
link, and they are laid out as run 95. A clean clone of commit 8a177c5 ran
`make signoff SIGNOFF_FLAGS=--record`: the sign-off command ended SIGNOFF
OPEN with all 30 checks passed, and the one open item is the die-area goal,
as in every release before. The row channels are kept free of logic, so
the global route no longer sends nets round their crowded mouths, and the
estimate correlation's WNS part and the stage margins are met again. Of
the project's own checks, only the estimate correlation's capacitance part
fails, as on every layout before. No release has been cut from this
layout.

## The reset repairs

Release 1.5 and the sources after it had these defects at the link
([runs/resets_1.rst](runs/resets_1.rst) and
[runs/resets_2.rst](runs/resets_2.rst) give the cases, causes and runs):

- A NOTICE cause was cleared when the word was handed on rather than when
  the controller took it, so a second reset that dropped the word lost the
  cause. Both causes now stay set on the link side until a NOTICE carrying
  them is taken on `link_out`.
- A reset falling just before an edge could advance a FIFO's write pointer
  without writing the entry, so the reader took an old word. Each FIFO now
  takes its entry write and pointer advance from registered terms that no
  reset clears asynchronously (`make timed-fifo-check`, run 85).

A link reset closes `link_in_ready` and `link_out_valid` at once. A core
reset closes them only from their own registers through the handshake, at
the third link edge after `rst_core_n` falls (the fourth if the fall lands
within the synchronizer's resolution time before the first edge). The
controller is not reset with the core and samples both flags at its own
link edges, so a port must not close between edges on a reset that the
controller does not share. Words taken before the close count as taken and
belong to the interrupted packet. The bench fails any change of either flag
that no `clk_link` edge made, and `core_reset_edge` samples the flags as a
controller's flops do.

The corrected RTL is laid out anew. The clock tree was rebalanced for its
netlist and meets release 1.5's skew, chain-port spread and power again.
Soft blockages keep every row channel free of logic, the spine's clock taps
stand above the fail macro, and the global route stage routes any branch or
signal net that it sends on a detour again with the nets across its path
(the specification, Floorplan and Clock trees;
[runs/routing_3.rst](runs/routing_3.rst)).

## Targets and results

Figures are from run 95's whole sign-off run and the own checks that `make
signoff` ran after it, in the same clean clone, unless another source is
named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns | +2.005 ns of slack | sign-off |
| hold at ff | 0 ns or better | +0.031 ns of slack | sign-off |
| link clock | 20 ns | met (same run) | sign-off |
| scan shift mode | 40 ns | met, +2.063 ns setup | sign-off |
| uncertainty | 0.4 ns setup, 50 ps hold | in the constraints | sign-off sdc check |
| port budgets | 8.0 ns link, 6.9 ns chain | met | sign-off |
| buffer mode clocks per shift | at most 1.0 | 1.0 | bench `test=workload` |
| stream mode clocks per shift | at most 7.0 | 7.0 | bench `test=workload` |
| static IR drop | 3% per rail | 0.17% (3.13 mV) | sign-off |
| idle power | at most 15% of the workload's | 5.6% | `make idle-power` |
| utilization | 46% | 21.6% (miss) | floorplan check |
| die area | at most 3,470,000 um2 | 4,557,621 um2 (miss) | sign-off goal |
| aspect ratio | at most 1.2 | 1.013 (2148.20 x 2121.60 um) | floorplan |
| placed cells | about 29,500 planned (the specification's Size section) | 29,436 logic cells before the clock tree, 36,363 routed with 1,224 spares | spare check, sign-off |
| RC correlation, capacitance | 90% of nets over 200 um within 10% | 78.7% at ss, 79.0% at ff (miss) | `make rc-correlation` |
| RC correlation, WNS | within 0.3 ns | 0.058 ns apart (+2.519 and +2.462 ns) | `make rc-correlation` |
| stage margins | 1.0, 0.6, 0.3 ns, each covering the next loss | +0.358, +0.390, +0.109 ns lost, each covered | `make stage-margins` |
| DRC, LVS | clean | no DRC marker, LVS pass | sign-off |
| antenna | no violation | none | sign-off; `make antenna-check` |
| slew and capacitance | Liberty's and the SDC's limits | no pin over | sign-off |
| scan chains | 16, shift through every chain | 16 pass | `make scan-sim` |
| no unknown control output after reset | none | none, RTL and routed netlist | `make xprop-sim` |
| spare cells | 1% to 2% of the cell area | 1.96% (8,508 of 434,667 um2) | `make spare-check` |
| spare distance | every logic cell within 200 um of a complete cluster | 184.2 um placed, 180.6 um routed | `make spare-check` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% of lines, 99.3% of branches; 29 of 30, 19 of 20 | sign-off |

Run 95 against release 1.5's patched layout (run 64) and the previous
layout of the present function (run 84):

| figure | target | run 64 | run 84 | run 95 |
| --- | --- | --- | --- | --- |
| setup at ss, func and shift | at least 1.5 ns | +1.890, +2.344 ns | +2.013, +1.935 ns | +2.005, +2.063 ns |
| hold at ff | not negative | +0.049 ns | +0.060 ns | +0.031 ns |
| clock skew, chain-port register spread at ss | at most 0.396, 0.180 ns | 0.380, 0.178 ns | 0.354, 0.136 ns | 0.386, 0.161 ns |
| `clk_core` insertion at ss | at most 3.5 ns | 3.551 ns | 3.384 ns | 3.368 ns |
| global-route WNS against the routed extraction | within 0.3 ns | n/a | +1.407, +2.031 ns | +2.519, +2.462 ns |
| nets that the global route alone sends round | | n/a | 7 of 43 over the detour limit | 1 of 4 |
| sign-off power (clock) | | 105.33 mW (10.31 mW) | 104.65 mW (9.72 mW) | 104.23 mW (9.44 mW) |
| workload standard-cell power, clock power | at most 28.0 mW, 11.20 mW | 27.982, 11.188 mW | 27.507, 10.646 mW | 26.986, 10.351 mW |
| idle against workload power | under 15% | 5.1% | 5.1% | 5.6% |
| cells in the final netlist, spares | | 36,473 (15 spares used) | 36,501; 1,224 in 68 clusters | 36,363; 1,224 in 68 clusters |
| die | | 2150.0 x 2121.6 um | 2148.20 x 2121.60 um | 2148.20 x 2121.60 um |

The detour figures are `make route-detours` on each routed layout: nets
whose global-route guides run over 1.5 times their pins' half perimeter
plus 200 um, and of them those that the detailed route takes within 1.3
times plus 100 um. Hold at ff has less headroom than on run 84; the worst
path and the rest that is open are in [runs/routing_3.rst](runs/routing_3.rst).

Closed: function (testbench, coverage, mutants with the two survivors shown
equivalent in the test plan, gate-level runs, the planted faults),
equivalence of the synthesized, placed and routed netlists, crossings,
timing in both modes at all corners, antennas, electrical limits, power and
IR drop, placement, routing, DRC, LVS, the clock skew, chain-port register
spread and insertion, the workload power, and the spare cell rule and
budget, the estimate correlation's WNS part and the stage margins. Open,
each with its figure and cause in [signoff/pending](signoff/pending):
utilization and the die area, which the nine macros and the aspect limit
rule out, and the estimate correlation's capacitance part
([runs/routing_3.rst](runs/routing_3.rst)). The design is flat, so flat timing across a
hierarchy does not apply. The four-state, scan, idle power, correlation,
stage margin, antenna, clock level, hold need and spare figures come from
the project's own scripts (`make signoff` runs them after the sign-off
command).

## Releases

Each release builds from its own commit, and each was rebuilt from a clean
clone of that commit when it was released.

| release | commit | runs | record |
| --- | --- | --- | --- |
| 1.5 | cdc99f1 | 63, 64 | [runs/eco_4.rst](runs/eco_4.rst) |
| 1.4 | a172f41 | 54, 56 | [runs/release_5.rst](runs/release_5.rst) |
| 1.3 | 47607ac | 52, 53 | [runs/release_4.rst](runs/release_4.rst) |
| 1.2 | 6b2c01d | 32, 33 | [runs/release_3.rst](runs/release_3.rst) |
| 1.1 | cf4c06c | 23, 24 | [runs/release_2.rst](runs/release_2.rst) |
| 1.0 | bac7fcb | 21, 22 | [runs/release_1.rst](runs/release_1.rst) |

Release 1.4 added 62 spare clusters and the metal-only change stage to
release 1.3's layout ([runs/spares_1.rst](runs/spares_1.rst)). Release 1.5
is release 1.4's layout with the fail flag (STATUS bit 4) and the metal
revision field in ID (0x5CB0110E), made on metal alone with 15 spares and
proved equal to its changed RTL. The present sources carry its function, and
ID keeps metal revision 1 (the specification, Metal revisions).

Releases 1.4 and 1.5 ended SIGNOFF OPEN with the die-area goal as the one
open item, and SIGNOFF FAIL under the release bars on that goal alone. The
metal-only change stage (`make metal-eco`, `make metal-eco-function`) was
built and tried on release 1.4's layout and has not been run on run 95's.
The patches under `eco/` name spares and nets of release 1.4's layout, run
54: they run at commit a172f41, and
release 1.5's patch (`eco/fail_seen*.diff`) with `make release-patch` at
commit cdc99f1. They stay in the tree as the record of those releases and
are not part of the build or of CI here.

## The 100 MHz grade

The next grade is the same function closed with `clk_core` at 100 MHz, the
link still at 50 MHz and shift at 25 MHz, laid out once and signed off
twice, by `signoff/sibuyan_scb.toml` against the 80 MHz limits and by
`signoff/sibuyan_scb_100.toml` against the 100 MHz limits (the
specification, Speed grades). Its sources exist, and they carry the reset
repairs too: `constraints/func_100.sdc`, `design_100.json` (the bench at
10 ns with the grade's stream limit of 8.75 core clocks per shift), and the
grade's findings G1 to G6 in the design review. Run 65 took the sources of
that time through the clock tree stage at 10 ns and only measured
([runs/grade_100_trial.rst](runs/grade_100_trial.rst)). The function checks
of the 100 MHz configuration pass on the present sources (run 96: coverage 99.7% of lines and 99.3% of branches, mutants 29 of 30 and 19 of 20, stream figure 8.667; both planted faults caught in run 87).
Nothing of the grade is laid out or signed off.

## Documents

- [Specification](doc/spec.rst): data flow, pipeline, clocks, resets, power,
  floorplan and the derived sizes.
- [Interface specification](doc/interface.rst): ports, packets, registers and
  the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the failing cases found in the
  plan and what covers each.
- [Test plan](doc/test_plan.rst): the bench runs, the mutants and what the
  bench does not catch.
- [Integration notes](doc/integration.rst): outline, pins, supplies, clocks,
  resets, modes and budgets for the engineer who places the block.
- [Flow set-up](doc/flow_setup.rst): cell lists, estimate tables, the
  global-route estimate and its fit, and stage margins for the next blocks
  (`make flow-setup`, `make estimate-fit`).
- [Runs](runs/index.rst): the table of runs and a record of each run that
  decided something.

## Building

The flow needs the sky130A kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3,
the SMT solver z3 (for a functional metal-only patch) and the sign-off
command `signoff`, which judges every result and is a tool that this
project needs. The tools behind synthesis, layout, simulation and
equivalence, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

    make ci                # the test command: what continuous integration runs
    make place             # synthesis, floorplan, scan and placement
    make gds views         # clock tree, routing, ECO, GDS and the hand-off views
    make views-commit      # the layout's LEF and Liberty views into views/
    make signoff           # every stage to GDS, the whole sign-off run and the own checks
    make function          # the sign-off command's function checks of both grades
    make timed-fifo-check  # timed gate-level reset sweeps of both link FIFOs, old and present RTL
    make route-detours     # nets that the global route sends round, against their routed lengths

`make signoff` runs every check even when one fails, and exits non-zero if
any failed. On run 95 it exited non-zero for one known, listed miss: the
own check `make rc-correlation` (capacitance 78.7% and 79.0% against 90%;
[signoff/pending](signoff/pending)).

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes, not their dates.

`.ci/run` (model tests, the function checks of both grades, synthesis,
placement with its checks, equivalence and the early sign-off) passed on a
clean clone of commit 8a177c5 with an empty HOME in 6 min 37 s (run 96),
and again on commit 629f1fd, which adds the run records and documents, in
6 min 43 s (run 97).
