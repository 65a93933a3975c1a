# Sibuyan-SCB

Sibuyan-SCB is a compressed-pattern scan test bridge for sky130 (the
sky130_fd_sc_hd cells and the kit's SRAM macros). It takes compressed
patterns from the test access controller over a 64-bit link on the west
edge, expands them into the scan chains of fourteen core groups on the
north, east and south edges, compacts and compares what comes back, and
returns fail records over the same link. The core clock is 80 MHz at the
slow corner and the link clock 50 MHz. The block is laid out flat, with
eight 512 x 32 pattern macros, one 256 x 32 fail macro and about 29,500
standard cells as placed, the decoder, engine and fail logger on a spine
between the two macro columns.

![Routed layout, run 52](runs/final.png)

**The design is not signed off.** Release 1.3 is commit 47607ac. It keeps
release 1.2's RTL, constraints and floorplan, and recovers power and area:
hold repair is offered delay cells alone, so each chain input takes one
cell where it took four to seven buffers; the clock tree balances groups of
registers by smaller buffers and single delay cells, drops trunk parts
without sinks and sizes its small drivers; and the ECO sizes down cells on
slack that routing did not use ([runs/power_1.rst](runs/power_1.rst)). A
clean clone of the release rebuilt the layout with `make signoff
SIGNOFF_FLAGS=--record` (run 53): the sign-off command ended SIGNOFF OPEN,
all 29 checks passed, DRC, LVS, antennas and electrical limits among them,
and the one open item is the die-area goal
([runs/signoff_7.rst](runs/signoff_7.rst)). The sign-off command with the
release bars on the same build ended SIGNOFF FAIL on that open goal alone,
every other check and the record check passing
([runs/release_4.rst](runs/release_4.rst)). Releases 1.2 (commit 6b2c01d,
run 33), 1.1 (commit cf4c06c, run 24) and 1.0 (commit bac7fcb, run 22) stay
buildable from their own commits.

## Targets and results

Figures are from the whole sign-off run on run 53 unless another source is
named. The project's own checks ran on the same layout, in the same make
call.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns | +2.192 ns of slack | sign-off, run 53 |
| hold at ff | 0 ns or better | +0.053 ns of slack | sign-off, run 53 |
| link clock | 20 ns | met (same run) | sign-off, run 53 |
| scan shift mode | 40 ns | met, +2.423 ns setup | sign-off, run 53 |
| uncertainty | 0.4 ns setup, 50 ps hold | in the constraints | sign-off sdc check |
| port budgets | 8.0 ns link, 6.9 ns chain | met; chain-port registers 0.167 ns from the mean | sign-off, run 53 |
| buffer mode clocks per shift | at most 1.0 | 1.0 | bench `test=workload` |
| stream mode clocks per shift | at most 7.0 | 7.0 | bench `test=workload` |
| static IR drop | 3% per rail | 0.17% (3.1 mV) | sign-off, run 53 |
| idle power | at most 15% of the workload's | 5.2% (1.458 of 27.963 mW) | `make idle-power`, run 53 |
| utilization | 46% | 21.0% (miss) | floorplan check, run 53 |
| die area | at most 3,470,000 um2 | 4,561,500 um2 (miss) | sign-off goal, run 53 |
| aspect ratio | at most 1.2 | 1.013 (2150.0 x 2121.6 um) | run 53 |
| placed cells | about 30,000 planned (the specification's Size section) | 29,491 before the clock tree, 35,318 routed | run 53 |
| RC correlation, capacitance | 90% of nets over 200 um within 10% | 73.5% at ss and at ff (miss) | `make rc-correlation`, run 53 |
| RC correlation, WNS | within 0.3 ns | 0.204 ns apart | `make rc-correlation`, run 53 |
| stage margins | 1.0, 0.6, 0.3 ns, each covering the next loss | -0.091, +0.437, -0.204 ns lost, all covered | `make stage-margins`, run 53 |
| DRC, LVS | clean | no DRC marker, LVS pass | sign-off, run 53 |
| antenna | no violation | none | sign-off, run 53; `make antenna-check` |
| slew and capacitance | Liberty's and the SDC's limits | no pin over | sign-off, run 53 |
| scan chains | 16, shift through every chain | 16 pass | `make scan-sim`, run 53 |
| no unknown control output after reset | none | none, RTL and routed netlist | `make xprop-sim`, run 53 |

Release 1.3's own targets, against run 33 of release 1.2
([runs/power_1.rst](runs/power_1.rst)):

| figure | target | run 33 | run 53 |
| --- | --- | --- | --- |
| hold cells, and on average a chain input | at most 1,500, and 1 | 4,340, 4.64 | 966, 0.94 |
| workload clock power (`make idle-power`) | at most 11.20 mW | 12.71 mW | 11.17 mW |
| `clk_core` insertion at ss | at most 3.5 ns | 3.649 ns | 3.587 ns (miss) |
| clock skew, port-register spread at ss | no worse than run 33 | 0.396, 0.180 ns | 0.352, 0.169 ns |
| cell area | at most 440,000 um2 | 451,228 um2 | 434,429 um2 |
| workload standard-cell power | at most 28.0 mW | 29.52 mW | 27.96 mW |
| setup at ss, func and shift | at least 1.5 ns | +3.038, +2.897 ns | +2.192, +2.423 ns |
| capacitance correlation | no lower than run 33 | 76.8%, 77.1% | 73.5%, 73.5% (miss) |
| idle against workload power | under 15% | 4.9% | 5.2% |
| whole block power at sign-off (clock) | | 106.8 mW (11.77 mW) | 105.3 mW (10.30 mW) |

Closed: function (testbench, coverage 99.7% of lines and 99.3% of branches,
mutants 29 of 30 and 19 of 20 with the two survivors shown equivalent in the
test plan, gate-level runs), equivalence of the synthesized, placed and
routed netlists, crossings, timing in both modes at all corners, antennas,
electrical limits, power and IR drop, placement, routing, DRC, LVS, the
WNS correlation and the stage margins. Open, each with its figure and cause
in [signoff/pending](signoff/pending): utilization and the die area, which
the nine macros and the aspect limit rule out (at most 43.8% in any
arrangement, after three outlines); the capacitance correlation, whose
correction was fitted on an earlier placement and fell to 73.5% on this
one; and the insertion target. The design is flat, so flat timing
across a hierarchy does not apply. The four-state, scan, idle power,
correlation, stage margin, antenna, clock level, hold need and power
breakdown figures come from the project's own scripts (`make signoff` runs
all but the breakdown after the sign-off command; `make power-breakdown`
follows `make idle-power`).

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
sky130hd platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3
and the sign-off command `signoff`, which judges every result and is a tool
that this project needs. The tools behind synthesis, layout, simulation and
equivalence, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

    make ci             # the test command: what continuous integration runs
    make place          # synthesis, floorplan, scan and placement
    make gds views      # clock tree, routing, ECO, GDS and the hand-off views
    make views-commit   # the LEF and Liberty views into views/
    make signoff        # every stage to GDS, the whole sign-off run and the own checks

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes, not their dates.
