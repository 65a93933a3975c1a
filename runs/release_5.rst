Release 1.4
===========

Release 1.4 (commit a172f41) adds spare cells and a metal-only change stage
to release 1.3's design, with the RTL, the testbench, the constraints, the
floorplan and the limits unchanged (``spares_1.rst``, ``eco_2.rst``). Its
layout is run 54's, which a clean clone of commit e02ff79 built with ``make
signoff SIGNOFF_FLAGS=--record``. The commits between e02ff79 and a172f41
change none of the base flow's stage scripts: they exempt the spare
flip-flops in the scan and floorplan checks, improve the metal-only stage,
give the spares a class in the power breakdown, and hold the records. Run
56 showed it, rebuilding the same layout from a clean clone of a172f41.

Run 56: ``make signoff`` from a clean clone
-------------------------------------------

A clean clone of a172f41 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (``signoff_8.rst``). The layout came out equal to
run 54's, the sign-off command ended SIGNOFF OPEN with 29 checks passed and
the die-area goal as the only open item, and its record equals run 54's.
Of the project's own checks, all passed but the estimate correlation's
capacitance part (76.9% and 76.7%, a listed miss).

The release run
---------------

Once run 56's sign-off run had ended, the sign-off command was run again
on the same build folder, while the make call's own checks were still
running (they ended at 16:45 and write only reports of their own), with the
release bars (``signoff run signoff/sibuyan_scb.toml -D build=build
--release --out build/signoff_release``, 16:40 to 17:17):

.. code-block:: text

   PASS  lock, size, design, structure, bench, crossings, grid, placement,
         antenna, parasitics, coverage, corners, macros, gatesim, mutants,
         power, equiv, routing, exceptions, clocks, constrained, sdc, ir, rtl
   PASS  rebuilt      7 of 7 items passed, 154 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        45 of 45 items passed, 249 s
   PASS  lvs          11 of 11 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 2031 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sibuyan_scb (not signed off): 30 passed; failed: goals;
   not applicable: frozen, levels, faults

Under the release bars an open item fails, so the die-area goal makes the
release verdict SIGNOFF FAIL, as for release 1.3. Every other check passed,
and the record check found the figures of run 56's record within its
bounds. Release 1.4 is therefore not signed off.

The spare cell plan's cases
---------------------------

The design review's fifth review named, for each case of the plan, the
check that must meet it. Their results:

.. table:: Fifth review, results

   ==== ============================================ ==========================================
   case check and run                                result
   ==== ============================================ ==========================================
   39   ``make spare-check``, placed and routed,     met: worst 190.3 um placed and 199.5 um
        run 54                                       routed, none beyond 200 um (0.5 um to
                                                     spare)
   40   ``make spare-check``, run 54                 met: 62 of 62 clusters complete after
                                                     placement and after the ECO
   41   ``make spare-check`` ties; sign-off clock    met: every spare pin on its tie; clock
        power, run 54                                power 10.30 mW, as in run 53
   42   ``make scan-sim``, ``make spare-check``,     met: 16 chains shift; 62 spare flip-flops
        run 54                                       outside the chains, no spare pin off its
                                                     tie
   43   sign-off ``drc``, run 54                     met: no marker
   44   sign-off ``frozen`` on the trial, runs 55    met: 0 cells added, removed, resized or
        and 61                                       moved; base layers, placement, pins and
                                                     outline 0 changes, in run 61 also met5
                                                     and via4, and li1 by the contact check
   45   sign-off ``antenna`` on the trial, runs 55   met: 0 nets; the router cured antennas
        and 61                                       with metal, and no spare diode was needed
   46   ``make spare-check``, run 54                 met: 1.784% of the routed cell area (the
                                                     placed figure, 2.002% of a smaller area,
                                                     is not judged)
   ==== ============================================ ==========================================

CI
--

``.ci/run`` passed with an empty home folder on a clean clone of commit
a172f41 (6 min 7 s), and again on clean clones of commits 9a22fe5 and
9d24c43 (5 min 5 s and 4 min 55 s), which change records, notes, the
metal-only stage's code without changing its result, and a comparison
script. The later commits change no layout. It passed again on a clean
clone of commit b67911a (5 min 29 s), which adds the functional path of the
metal-only stage and its trials (``eco_3.rst``) on the same base, and on a
clean clone of commit 7ee2eb6 (5 min 32 s), after the third trial, and on
a clean clone of commit 06490aa (4 min 56 s), after the trial of record
(run 61), the contact check and the placed-netlist equivalence.

The earlier releases
--------------------

Each earlier release was rebuilt from a clean clone of its commit when it
was released (runs 22, 24, 33 and 53). After release 1.4, ``.ci/run`` was
run with an empty home folder on a clean clone of each of their commits,
with the present tools. Each commit's ``make ci`` runs the model tests,
the RTL testbench, synthesis through placement, the floorplan check,
equivalence and the early sign-off, so it shows that each commit still builds its placed design, not
that it still gives its release's routed figures.

.. table:: CI on the earlier releases' commits

   ======= ======== ========= ===========
   release commit   result    time
   ======= ======== ========= ===========
   1.0     bac7fcb  passed    6 min 53 s
   1.1     cf4c06c  passed    5 min 34 s
   1.2     6b2c01d  passed    5 min 13 s
   1.3     47607ac  passed    5 min 21 s
   ======= ======== ========= ===========
