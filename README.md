# Sibuyan-SCB

Sibuyan-SCB is a compressed-pattern scan test bridge for sky130 (the
sky130_fd_sc_hd cells and the kit's SRAM macros). It takes compressed
patterns from the test access controller over a 64-bit link on the west
edge, expands them into the scan chains of fourteen core groups on the
north, east and south edges, compacts and compares what comes back, and
returns fail records over the same link. The core clock is 80 MHz at the
slow corner and the link clock 50 MHz. The block is laid out flat, with
eight 512 x 32 pattern macros, one 256 x 32 fail macro and about 29,500
standard cells as placed.

![Routed layout, run 12](runs/final.png)

**The design is not signed off.** The whole sign-off run on run 12 (RTL
frozen at commit 7d5f42d) ended SIGNOFF FAIL on two checks, antenna (3 nets)
and electrical (6 slew and 3 capacitance pins). Every other check of the
command passed, DRC and LVS among them. ECO variants tried after that run
did not clear both misses and are not part of the flow
([runs/eco_1.rst](runs/eco_1.rst)). The figures below come from commit
2e9a280, whose layout `make` rebuilds.

## Targets and results

Figures are from the whole sign-off run on run 12 unless another run is
named.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup at ss, 1.60 V, 100 C with OCV | 12.5 ns | +1.352 ns of slack | sign-off, run 12 |
| hold at ff | 0 ns or better | +0.053 ns of slack | sign-off, run 12 |
| link clock | 20 ns | met (same run) | sign-off, run 12 |
| scan shift mode | 40 ns | met, +2.687 ns setup | sign-off, run 12 |
| uncertainty | 0.4 ns setup, 50 ps hold | in the constraints | sign-off sdc check |
| port budgets | 8.0 ns link, 6.9 ns chain | met; chain-port registers 0.290 ns from the mean | sign-off, run 12 |
| buffer mode clocks per shift | at most 1.0 | 1.0 | bench `test=workload` |
| stream mode clocks per shift | at most 7.0 | 7.0 | bench `test=workload` |
| static IR drop | 3% per rail | 0.22% (3.9 mV) | sign-off, run 12 |
| idle power | at most 15% of the workload's | 4.6% (1.300 of 28.454 mW) | `make idle-power`, run 12 |
| utilization | 46% | 18.7% (miss) | floorplan check, run 12 |
| aspect ratio | at most 1.2 | 1.033 (2163.4 x 2235.8 um) | run 12 |
| placed cells | about 34,000 | 29,517 (miss) | run 12 |
| RC correlation, capacitance | 90% of nets over 200 um within 10% | 46.4% (miss) | `make rc-correlation`, run 12 |
| RC correlation, WNS | within 0.3 ns | 1.139 ns apart (miss) | `make rc-correlation`, run 12 |
| stage margins | 1.0, 0.6, 0.3 ns, each covering the next loss | the 0.6 ns CTS margin meets a 2.42 ns loss (miss) | `make stage-margins`, run 12 |
| DRC, LVS | clean | no DRC marker, LVS pass | sign-off, run 12 |
| antenna | no violation | 3 nets into SRAM pins (miss) | sign-off, run 12 |
| slew and capacitance | Liberty's and the SDC's limits | 6 slew and 3 capacitance pins over (miss) | sign-off, run 12 |
| scan chains | 16, shift through every chain | 16 pass | `make scan-sim`, run 12 |
| no unknown control output after reset | none | none, RTL and routed netlist | `make xprop-sim`, run 12 |

Closed: function (testbench, coverage 99.7% of lines and 99.3% of branches,
mutants 29 of 30 and 19 of 20, gate-level runs), equivalence, crossings,
timing in both modes at all corners, power and IR drop, placement, routing,
DRC and LVS. Open: antenna, slew and capacitance, utilization, placed cell
count, RC correlation and stage margins, each with its figure and cause in
[signoff/pending](signoff/pending). The design is flat, so flat timing
across a hierarchy does not apply. The four-state, scan, idle power, RC
correlation and stage margin figures come from the project's own scripts
(`make signoff` runs them after the sign-off command), since the command
does not measure them.

## Documents

- [Specification](doc/spec.rst): data flow, pipeline, clocks, resets, power,
  floorplan and the derived sizes.
- [Interface specification](doc/interface.rst): ports, packets, registers and
  the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the failing cases found in the
  plan and what covers each.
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
    make signoff        # every stage to GDS, the whole sign-off run and the own checks

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes, not their dates.
