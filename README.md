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

![Routed layout, run 54](runs/final.png)

**The design is not signed off.** The sources at the head of this branch
carry release 1.5's function in `rtl/`, `model/` and `tb/` themselves, and
prepare a 100 MHz speed grade of the same function (the specification,
Speed grades). They are not laid out yet: no layout, sign-off figure or
release below comes from them. Release 1.5, commit cdc99f1, is the
released design, and the figures below are its own.

Release 1.5 is
release 1.4's layout with one functional change made on metal alone, the
first of the block's metal revisions: STATUS gains bit 4, `fail_seen`, set
by every fail record that FAIL_COUNT counts and cleared by writing 1, and
ID gains a metal revision field in bits 15:12, so that it reads 0x5CB0110E
with 14 channels (the interface specification, Fail flag and Metal
revision; the specification, Metal revisions). At release 1.5's commit the RTL, the
reference model and the testbench change as patches under `eco/`, which make
applies to copies, so `make` there still rebuilds release 1.4's base and the
locked testbench still judges it, and its `make release-patch` derives the patch from the changed
RTL, puts it on 15 spares (a flip-flop, eight gates and six buffers), routes
the changed nets and five whose wires crossed a used spare, proves the patched netlist equal to the changed RTL
and writes the delivered views in `views/` ([runs/eco_4.rst](runs/eco_4.rst);
the patch is drawn in [runs/eco_4_patch.png](runs/eco_4_patch.png), and the
picture above is the base, which the patch changes only in its wires).
A clean clone of cdc99f1 ran `make signoff SIGNOFF_FLAGS=--record` (run
64): it rebuilt the base, whose routed DEF equals run 54's, and ran its
whole sign-off and own checks, then built the patch, equal to run 63's, and
ran the patched layout's whole sign-off with its own configuration and the
own checks of a patched layout. The patched layout's sign-off ended SIGNOFF
OPEN: all 30 checks passed, the bench, coverage, mutants, gate-level runs,
equivalence, the frozen check (0 cells added, removed, resized or moved,
36 nets rerouted), DRC, LVS and the planted fault among them, with setup
+1.890 ns in `func` and +2.344 ns in `shift` at ss and hold +0.049 ns at ff,
and the one open item is the die-area goal, as on the base. The sign-off
command with the release bars on the same patched layout, from a clone of
the release with run 64's record (`signoff run --release`), ended SIGNOFF
FAIL on that goal alone: 32 checks passed, the lock, the record (20 of 20
figures within 2%) and the planted fault among them.

Release 1.4 is commit a172f41, the base of release 1.5. It keeps release
1.3's RTL, constraints, floorplan and limits, and adds 62 clusters of spare
cells (1,116 cells, 1.78% of the cell area) spread over the channels, the
spine and the link, so that a late fix needs new metal masks alone, and a
metal-only change stage, `make metal-eco`, which connects spares from a
patch description under `eco/`, routes only the changed nets and writes a
sign-off configuration that holds the patched layout to the base
([runs/spares_1.rst](runs/spares_1.rst)). The layout was built as run 54
from a clean clone of e02ff79, and a clean clone of the release rebuilt it
unchanged with `make signoff SIGNOFF_FLAGS=--record` (run 56). The
sign-off command ended SIGNOFF OPEN, all 29 checks passed, and the one open
item is the die-area goal ([runs/signoff_8.rst](runs/signoff_8.rst)); the
release bars ended SIGNOFF FAIL on that open goal alone
([runs/release_5.rst](runs/release_5.rst)). The metal-only stage was tried
on a function-neutral trial patch, run 61, with hold delays on the ten
endpoints that sign-off reads worst, a cloned register and a cloned gate
([runs/eco_2.rst](runs/eco_2.rst)), and on three functional trials, runs
57, 59 and 60 ([runs/eco_3.rst](runs/eco_3.rst)), none of them a release;
run 57 failed its bench, which was locked to release 1.4's function.
The frozen check holds the cells, their places, met5 and via4 but cannot
hold li1, so the stage checks every contact that it adds or removes
against the pins' li1 itself.

Releases 1.4 (commit a172f41, run 56), 1.3 (commit 47607ac, run 53), 1.2 (commit 6b2c01d, run 33), 1.1
(commit cf4c06c, run 24) and 1.0 (commit bac7fcb, run 22) build from their
own commits. Each of those runs rebuilt its release from a clean clone of
its commit when it was released. After release 1.4, `.ci/run` (tests,
synthesis, placement, equivalence and the early sign-off) passed on a clean
clone of each of releases 1.0 to 1.3 with the present tools, and after
release 1.5 on a clean clone of release 1.4 (5 min 57 s). Their whole flows
were not run again, except release 1.4's base, which run 64 rebuilt.

## After release 1.5: the 100 MHz grade

The next release is a faster grade: the same function closed with
`clk_core` at 100 MHz, the link still at 50 MHz and shift at 25 MHz, laid
out once and signed off twice, by `signoff/sibuyan_scb.toml` against the
80 MHz limits and by `signoff/sibuyan_scb_100.toml` against the 100 MHz
limits (the specification, Speed grades). So far only its sources and a
measuring trial exist:

- The specification and the interface specification state the grade: its
  clocks and budgets, the stream limit of 8.75 core clocks per shift over
  patterns of 64 rows or more, unchanged test time, and ID 0x5CB0110E in
  both grades. The design review lists the grade's findings G1 to G6.
- Release 1.5's three patches are applied to `rtl/`, `model/` and `tb/`,
  which equal release 1.5's patched copies.
- `constraints/func_100.sdc` holds the 100 MHz functional mode (reset and
  crossing bounds of 10 ns; shift keeps 12.5 ns in both grades), and the
  flow reads the file that `FUNC_SDC` names. The 80 MHz constraints time
  exactly as before.
- The testbench judges each grade at its own period, with the stream limit
  of that grade; `design_100.json` runs it at 10 ns. It now checks the 14
  STATUS reads that release 1.5 left open, catches release 1.5's planted
  fault on every sweep and the fail logger's double fault that no run
  caught, both planted as faults in both configurations
  ([runs/bench_grades.rst](runs/bench_grades.rst)).
- Run 65 took these sources through placement and the clock tree stage at
  10 ns, with the flow unchanged, and only measured: nothing fails, and
  the chain ports are short of their stage margins by up to 0.207 ns
  ([runs/grade_100_trial.rst](runs/grade_100_trial.rst)).

The sign-off command's function checks pass in both configurations (runs
66 and 67, `--only lock,design,bench,coverage,mutants,faults`): coverage
99.66% of lines and 99.27% of branches, mutants 29 of 30 and 19 of 20, both
planted faults caught, stream figure 7.000 at 12.5 ns and 8.667 at 10 ns.
Nothing of the grade is laid out or signed off, and `make ci` runs the
function checks of both configurations. `.ci/run` passed on a clean clone of
commit bd384d9 with an empty HOME in 9 min 8 s.

## Targets and results

Figures are from the whole sign-off run on release 1.4's layout, run 54,
unless another source is named; run 56 and run 64 rebuilt the same layout
and gave the same figures. Release 1.5 changes metal alone, and the table
after this one gives its figures against release 1.4's. The project's own
checks ran on the same layouts, in the same make calls.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns | +2.010 ns of slack | sign-off, run 54 |
| hold at ff | 0 ns or better | +0.049 ns of slack | sign-off, run 54 |
| link clock | 20 ns | met (same run) | sign-off, run 54 |
| scan shift mode | 40 ns | met, +2.344 ns setup | sign-off, run 54 |
| uncertainty | 0.4 ns setup, 50 ps hold | in the constraints | sign-off sdc check |
| port budgets | 8.0 ns link, 6.9 ns chain | met; chain-port registers 0.178 ns from the mean | sign-off, run 54 |
| buffer mode clocks per shift | at most 1.0 | 1.0 | bench `test=workload` |
| stream mode clocks per shift | at most 7.0 | 7.0 | bench `test=workload` |
| static IR drop | 3% per rail | 0.17% (3.1 mV) | sign-off, run 54 |
| idle power | at most 15% of the workload's | 5.2% | `make idle-power`, run 54 |
| utilization | 46% | 21.4% (miss) | floorplan check, run 54 |
| die area | at most 3,470,000 um2 | 4,561,500 um2 (miss) | sign-off goal, run 54 |
| aspect ratio | at most 1.2 | 1.013 (2150.0 x 2121.6 um) | run 54 |
| placed cells | about 29,500 planned (the specification's Size section) | 29,500 logic cells before the clock tree, 36,473 routed with 1,116 spares | run 54 |
| RC correlation, capacitance | 90% of nets over 200 um within 10% | 76.9% at ss, 76.7% at ff (miss) | `make rc-correlation`, run 54 |
| RC correlation, WNS | within 0.3 ns | 0.130 ns apart | `make rc-correlation`, run 54 |
| stage margins | 1.0, 0.6, 0.3 ns, each covering the next loss | -1.618, +0.496, -0.129 ns lost, all covered | `make stage-margins`, run 54 |
| DRC, LVS | clean | no DRC marker, LVS pass | sign-off, run 54 |
| antenna | no violation | none | sign-off, run 54; `make antenna-check` |
| slew and capacitance | Liberty's and the SDC's limits | no pin over | sign-off, run 54 |
| scan chains | 16, shift through every chain | 16 pass | `make scan-sim`, run 54 |
| no unknown control output after reset | none | none, RTL and routed netlist | `make xprop-sim`, run 54 |
| spare cells | 1% to 2% of the cell area | 1.78% (7,757 of 434,878 um2) | `make spare-check`, run 54 |
| spare distance | every logic cell within 200 um of a complete cluster | 190.3 um placed, 199.5 um routed | `make spare-check`, run 54 |

Release 1.5 (run 64, the patched layout's whole sign-off and own checks)
against release 1.4 (run 54); the sources and the per-type spare distances
are in [runs/eco_4.rst](runs/eco_4.rst):

| figure | target | run 54 | run 64 |
| --- | --- | --- | --- |
| setup at ss, func and shift | at least 1.5 ns | +2.010, +2.344 ns | +1.890, +2.344 ns |
| hold at ff | not negative | +0.049 ns | +0.049 ns |
| clock skew, port-register spread at ss | at most 0.396, 0.180 ns | 0.360, 0.178 ns | 0.380, 0.178 ns |
| `clk_core` insertion at ss | at most 3.5 ns | 3.550 ns (miss) | 3.551 ns (miss) |
| sign-off power (clock) | | 105.32 mW (10.30 mW) | 105.33 mW (10.31 mW) |
| workload standard-cell power, clock power | at most 28.0 mW, 11.20 mW | 27.96, 11.18 mW | 27.982, 11.188 mW (18 and 12 uW under the limits) |
| idle against workload power | under 15% | 5.2% | 5.1% |
| cells, cells added, removed, resized, moved | metal alone: none changed | 36,473 | 36,473; 0, 0, 0, 0 (15 spares used) |
| spare distance, base rule | every logic cell within 200 um of a complete cluster | 199.5 um | 2,500 cells beyond (58 of 62 clusters complete), the base's rule only |
| spare distance, per type | every logic cell within 575 um of an unused spare of each type | 203.2 um at worst | 316.5 um at worst |
| capacitance and WNS correlation | 90%, 0.3 ns | 76.9%, 76.7% (miss); 0.130 ns | not measured: the patch has no global route of its own |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% lines, 99.3% branches; 29/30, 19/20 | 99.7% lines, 99.3% branches; 29/30, 19/20 |

Release 1.4 against release 1.3 (run 53); the figures by class and the
sources are in [runs/spares_1.rst](runs/spares_1.rst):

| figure | target | run 53 | run 54 |
| --- | --- | --- | --- |
| spare cells | 1% to 2% of the cell area | none | 1,116 in 62 clusters, 7,757 um2 (1.78%) |
| worst distance to a complete cluster | at most 200 um | n/a | 190.3 um placed, 199.5 um routed |
| cell area without the spares (with them) | at most 440,000 um2 | 434,429 um2 | 434,878 um2 (442,636 um2) |
| area: registers, synthesis logic, repair, hold, clock | | 255,673, 99,643, 42,979, 9,500, 25,622 um2 | 255,675, 99,295, 43,666, 9,538, 25,686 um2 |
| hold cells | at most 1,500 | 966 | 971 |
| workload standard-cell power, clock power | at most 28.0 mW, 11.20 mW | 27.96, 11.17 mW | 27.96, 11.18 mW |
| sign-off power (clock) | | 105.3 mW (10.30 mW) | 105.3 mW (10.30 mW) |
| `clk_core` insertion at ss | at most 3.5 ns | 3.587 ns | 3.550 ns (miss) |
| clock skew, port-register spread at ss (the larger clock's) | at most 0.396, 0.180 ns | 0.352, 0.169 ns (link) | 0.360, 0.178 ns (core) |
| setup at ss, func and shift | at least 1.5 ns | +2.192, +2.423 ns | +2.010, +2.344 ns |
| hold at ff | not negative | +0.053 ns | +0.049 ns |
| stage losses, placed to tree, tree to global route, global route to routed | within 1.0, 0.6, 0.3 ns | -0.091, +0.437, -0.204 ns | -1.618, +0.496, -0.129 ns |
| capacitance correlation, ss and ff | 90% | 73.5%, 73.5% (miss) | 76.9%, 76.7% (miss) |
| WNS correlation | within 0.3 ns | 0.204 ns | 0.130 ns |
| cells in the final netlist | | 35,318 | 36,473 |
| idle against workload power | under 15% | 5.2% | 5.2% |

The WNS correlation is judged against the routed database's own extraction,
before the ECO, since commit 2dc83e7. A build of release 1.3's commit
47607ac judges it against the extraction after the ECO and reads the WNS
0.583 ns apart (capacitance 72.9% and 73.4%); the 0.204 ns above is run 53's
layout read the present way ([runs/signoff_7.rst](runs/signoff_7.rst)).
Run 54's WNS correlation (0.130 ns, from the correlation script's own
timing) and its last stage loss (-0.129 ns, from the stages' rounded
reports, +2.462 and +2.591 ns) measure the same difference.

Closed: function (testbench, coverage 99.7% of lines and 99.3% of branches,
mutants 29 of 30 and 19 of 20 with the two survivors shown equivalent in the
test plan, gate-level runs), equivalence of the synthesized, placed and
routed netlists, crossings, timing in both modes at all corners, antennas,
electrical limits, power and IR drop, placement, routing, DRC, LVS, the
WNS correlation, the stage margins and the spare cell plan's rule and
budget. Open, each with its figure and cause in
[signoff/pending](signoff/pending): utilization and the die area, which the
nine macros and the aspect limit rule out (at most 43.8% in any
arrangement, after three outlines); the capacitance correlation, whose
correction was fitted again on run 53 and reads 76.9% on run 54; and the
insertion target. The spare distance rule holds with 0.5 um to spare on the
routed base. Any patch leaves the clusters it draws on incomplete, so a
patched layout keeps a rule per spare type instead (every logic cell within
575 um of an unused spare of each type, the specification's Spare cells
section), which release 1.5 meets at 316.5 um; by the base's rule 2,500
cells are beyond 200 um of a complete cluster after its patch. The 575 um
comes from the clusters' spacing, not from a timing budget: the delay of
the longest wire it allows was not measured, so it says what a second fix
can reach, not that its timing will close. Release
1.5's flag is a non-scan flip-flop: 58 of 254,958 stuck-at faults are lost
to scan by a count from reading the patch, not from a fault simulator, and
the REPLY register's bit 4 captures an unknown value after a STATUS read,
which a test program masks. A record counted in the first cycle of the
flush's clear cannot be seen at the ports, so no test covers that part of
the flag's logic; that line of the RTL is checked by reading and by the
model's unit test. The capacitance and WNS correlation were not measured
on the patched layout, which has no global route of its own, and stay open
for it. The design is flat, so flat timing
across a hierarchy does not apply. The four-state, scan, idle power,
correlation, stage margin, antenna, clock level, hold need, spare and power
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
sky130hd platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3,
the SMT solver z3 (for a functional metal-only patch) and the sign-off
command `signoff`, which judges every result and is a tool that this
project needs. The tools behind synthesis, layout, simulation and
equivalence, and which one runs each step, are listed in
[tools/README.rst](tools/README.rst).

    make ci             # the test command: what continuous integration runs
    make place          # synthesis, floorplan, scan and placement
    make gds views      # clock tree, routing, ECO, GDS and the hand-off views
    make views-commit   # the base's LEF and Liberty views into views/release_1.4/
    make signoff        # every stage to GDS, the whole sign-off run and the own checks
    make metal-eco ECO_PATCH=eco/trial.toml   # a metal-only patch on the routed layout
    make metal-eco-signoff                    # its whole sign-off run
    make metal-eco-function ECO_PATCH=eco/notice.toml   # a change of the RTL on metal alone

Release 1.5's own targets (`make release-patch`, `make patch-signoff`,
`make patch-views-commit`) build its patched layout from its own commit,
cdc99f1; the sources after it carry the patch already, so those targets
are gone here.

`make signoff` runs every check even when one fails, and exits non-zero if
any failed. On release 1.4's base and on release 1.5 (runs 56 and 64) it
exited non-zero for one known, listed miss: the own check
`make rc-correlation`, whose capacitance correlation is 76.9% against 90%
([signoff/pending](signoff/pending)).

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes, not their dates.
