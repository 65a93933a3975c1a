Spare cells: release 1.4's base
===============================

Release 1.4 adds spare cells to release 1.3's design, with the RTL (frozen
at 7d5f42d), the testbench, the constraints, the floorplan and the limits
unchanged. The plan (the specification's Spare cells section, and the
design review's fifth review) was written first: 62 clusters of 18 cells,
placed by ``scripts/spare_plan.py`` from run 52's placement so that every
logic cell lies within 185 um of a cluster centre. The placement stage
makes them after global placement and scan stitching, fixed and
dont_touch, and the rest of the flow is release 1.3's.

The layout was built first in the working build folder. Run 54 rebuilt it
from an empty build folder in a clean clone of commit e02ff79 with ``make
signoff SIGNOFF_FLAGS=--record``, and the layout came out the same (MD5 of ``eco.def``
``39840fdf9eef...`` in both folders, sha256 ``7e320cde4616...`` as the
views' headers give it).

Sign-off of run 54
------------------

.. code-block:: text

   PASS  lock, size, design, structure, bench, rebuilt, crossings, placement,
         grid, antenna, parasitics, electrical, corners, slack, macros,
         coverage, gatesim, mutants, power, equiv, routing, exceptions,
         clocks, constrained, sdc, ir, rtl, lvs, drc
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   SIGNOFF OPEN sibuyan_scb (not signed off): 29 passed; open: goals;
   not applicable: frozen, levels, faults, record

As in run 53, every check passed and the die-area goal is the one open item.
No allow entry, waiver or pending row was added for the spares. The spare
flip-flops are plain ``dfrtp_1`` cells outside the chains; the scan check
and the floorplan check first failed on them as flip-flops without scan,
and now exempt the names ``spare_cNN_MM`` alone (a copy of the netlist with
one design register renamed still fails both).

In the same make call the project's own checks ran on the same layout. The
estimate correlation failed on its capacitance part (a listed miss, below),
and the scan check and the floorplan check failed on the spare flip-flops.
With commit da8bb6f pulled into the clone, both ran again on the same layout
and passed: 16 chains shift, and the floorplan check notes 62 spare
flip-flops outside the chains and the utilization at 21.4% of the core
outside the macros (21.0% in run 53, a listed miss). The spare check,
equivalence of the placed and the routed netlists, the four-state reset
check, idle power, the stage margins, the antenna check, the hold classes,
the clock levels and the hold need passed.

The "placed" netlist of that equivalence check is the scan-stitched one
after global placement (``3_2_scan.v``), which comes before the spare
cells and the placement repair, so the spares first entered a proven
netlist at the routed stage. After release 1.4 a check of the netlist
after placement repair, with the spares (``make equiv-placed``, which
writes ``3_4_placed.v``), was added to the own checks and run on run 54's
placed database in the working build folder: EQUIVALENT, with the 26,128
tap cells dropped and 62 cells that only load a net (the spare diodes) let
off.

The spare check
---------------

.. code-block:: text

   make spare-check, run 54
   placed (3_4_placed.def): 62 of 62 clusters complete, 62 diode pins open,
     no spare used; 29,500 logic cells, worst 190.3 um (rebuffer7633, nearest
     complete cluster c45), 0 beyond 200 um;
     spare area 7,757.4 um2 is 2.002% of the placed cell area (387,399 um2;
     the budget is judged on the routed layout, which has the tree and the
     hold cells)
   routed (eco.def): 62 of 62 complete, 62 diode pins open, no spare used;
     35,357 logic cells, worst 199.5 um (load_slew9465, nearest complete
     cluster c46), 0 beyond 200 um;
     spare area 7,757.4 um2 is 1.784% of the cell area without the spares
     (434,878.3 um2): PASS

.. table:: Spare cells by type, run 54 (62 of each, twice for the pairs)

   ================= ===== ========
   cell              count area um2
   ================= ===== ========
   ``dfrtp_1``       62    1,551.5
   ``dlygate4sd3_1`` 124   1,241.2
   ``mux2_1``        62    698.2
   ``xor2_1``        62    543.0
   ``xnor2_1``       62    543.0
   ``inv_2``         124   465.4
   ``nand2_1``       124   465.4
   ``nor2_1``        124   465.4
   ``buf_4``         62    465.4
   ``a21oi_1``       62    310.3
   ``buf_2``         62    310.3
   ``o21ai_1``       62    310.3
   ``conb_1``        62    232.7
   ``diode_2``       62    155.1
   all               1,116 7,757.4
   ================= ===== ========

By region the clusters are 9 on the north edge's channels, 18 on the east
edge's, 8 on the south edge's, 23 on the spine and its row channels and 4
on the west link (the specification's table). Each cluster holds 125.1 um2.
The routed worst distance, 199.5 um, leaves 0.5 um to the rule: the plan's
cover of 185 um was set on run 52's placement, and run 54's repair cells
fall a little further out. A future placement may break the rule, which
``make spare-check`` would then show.

The check was seen to fail on two bad inputs made from run 54's placed DEF
(``make spare-check-fault``, run in the working build folder after release
1.4). Without cluster c02 it reported ``FAIL cluster c02 has no cells`` and
``FAIL distance: 776 logic cells beyond 200 um of a complete cluster, worst
304.0 um`` (a cell of channel 13 on the south edge, nearest complete
cluster c03). With one spare ``nand2_1`` of c12 made a ``nand2_2`` it
reported ``FAIL cluster c12 mix: 1 nand2_2 over, 1 nand2_1 short``, and,
since c12 is then incomplete, ``FAIL distance: 1 logic cells beyond 200 um``
(217.8 um). The
target passes only when both copies fail with these lines.

Figures against run 53
----------------------

.. table:: Run 53 (release 1.3) and run 54 (release 1.4's base)

   ==================================== ============== =============== ===============
   figure                               target         run 53          run 54
   ==================================== ============== =============== ===============
   spare cells, area                    1% to 2%       none            1,116, 7,757 um2
                                                                       (1.78%)
   worst distance to a complete cluster at most 200 um n/a             190.3 um placed,
                                                                       199.5 um routed
   cell area without the spares         440,000 um2    434,429 um2     434,878 um2
   cell area with the spares                           434,429 um2     442,636 um2
   registers                                           255,673 um2     255,675 um2
   logic from synthesis                                99,643 um2      99,295 um2
   cells added by repair                               42,979 um2      43,666 um2
   hold cells, area                                    9,500 um2       9,538 um2
   clock network, area                                 25,622 um2      25,686 um2
   hold cells                           1,500          966             971
   workload standard-cell power         28.0 mW        27.96 mW        27.96 mW
   workload clock power                 11.20 mW       11.17 mW        11.18 mW
   sign-off power (clock)                              105.3 mW        105.3 mW
                                                       (10.30 mW)      (10.30 mW)
   ``clk_core`` insertion at ss         3.5 ns         3.587 ns        3.550 ns (miss)
   clock skew at ss                     0.396 ns       0.352 ns        0.360 ns
   port-register spread at ss, the      0.180 ns       0.169 ns        0.178 ns
   larger clock's                                      (link)          (core)
   setup at ss, func                    1.5 ns         +2.192 ns       +2.010 ns
   setup at ss, shift                   1.5 ns         +2.423 ns       +2.344 ns
   hold at ff                           0 ns           +0.053 ns       +0.049 ns
   loss placed to tree                  1.0 ns         -0.091 ns       -1.618 ns
   loss tree to global route            0.6 ns         +0.437 ns       +0.496 ns
   loss global route to routed          0.3 ns         -0.204 ns       -0.129 ns
   capacitance correlation, ss and ff   90%            73.5%, 73.5%    76.9%, 76.7%
   WNS correlation                      0.3 ns         0.204 ns        0.130 ns
   cells in the final netlist                          35,318          36,473
   idle against workload power          15%            5.2%            5.2%
   ==================================== ============== =============== ===============

Run 53's figures are from ``signoff_7.rst`` and from ``make
power-breakdown`` on run 52 (``power_1.rst``), whose layout run 53 equals.
Run 54's are from its sign-off run, its own checks and ``make
power-breakdown`` on the same build, which puts the spares and their ties
in a class of their own. The areas by class leave out the tie cells and
antenna diodes of the design (about 1,000 um2), so they do not add up to
the cell area. Negative losses are gains.

Setup read +1.340 ns at the placed stage against +2.749 ns in run 53, and
+2.958 ns after the tree (+2.840 ns). The ECO's power recovery spent slack down to
+1.809 ns in the flow's extraction, as in run 53 (+1.820 ns), and sign-off
reads +2.010 ns. The spares cost 449 um2 of other cells and no power: their
inputs are tied and their outputs open.

Why the placed stage read lower
-------------------------------

The loss was traced after the release (run 58). Run 53's placement stage
was rebuilt from commit 47607ac at six threads and gave +2.749 ns again.
Both runs hand the same scan database to the stage (``3_2_scan.def`` is
byte for byte the same), and after the design repair the core reset's
buffer tree is the same in both (129 buffers, 14 levels, WNS +0.414 ns).
The two part in the setup repair, which works to its 1.0 ns margin:

.. code-block:: text

                              run 53          run 54
   reset tree, buffers/levels 185 / 19        193 / 26     (2,210 sinks)
   repair: removed/added/sized 1439/494/4739  1436/505/4268
   repair's last row          +2.794 ns       +1.402 ns
   after legalizing           +2.749 ns       +1.340 ns

The worst path is the same in both, from the core reset synchronizer to the
enable of ``g_channel[7]``'s mask clock gate, along the same route. In run
54 it passes 25 buffers against 19, ten of them ``clkbuf_1`` or ``buf_2``,
some stacked within 9 um of each other. Scratch placement stages from run
53's scan database, at four threads, split the cause. Spares without ties
or without the tie cell's padding gave +1.340 ns, and hard blockages on the
spares' sites with no cells gave +1.340 ns, while spares added and removed
again before the repair gave +2.749 ns. The occupied sites are the cause,
not the ties or the netlist. Cluster c20 alone (at 2065, 575 um, over
three ``mask_hi`` registers of ``g_channel[8]`` that the reset tree loads)
gives the whole loss (+1.343 ns), and other single clusters give +2.805
ns. Why the repair then builds a deeper tree is inside the repair and was
not found. The repair stops at its margin, the tree stage rebuilds the path
(+2.958 ns), and the stage margins cover the loss, so nothing was changed.
Whether the tree stage rebuilds the same tree was not checked.

The estimate correction
-----------------------

The correction of the router's capacitance forecast was fitted on run 24's
placement. It was fitted again on run 53's routed layout against the routed
database's own extraction (``make estimate-fit``, ``flow/estimate_fit.json``):
in sample on run 53 it gives 75.9% and 76.6% within 10% (73.5% with run 24's
fit). Run 54 shares run 53's floorplan and most of its placement: of the 29,342
cells that both placed layouts name, 87.8% stand where they stood in run 53
and 95.0% within 5 um, and of the 31,526 that both routed layouts name,
77.3% and 87.6% (``scripts/compare_placement.py`` on run 53's and run 54's
``3_4_placed.def`` and ``eco.def``). Judged on run 54, it gives 76.9% and 76.7% of 4,036 nets over 200 um, and the WNS
0.130 ns apart. A fit against the extraction after the ECO gave 68.1% and
68.6%, because the ECO splits nets that the global route saw whole. The
capacitance part stays a listed miss. Coupling, which the detailed route
sets by where it places the neighbours, is half of the spread (``rc_2.rst``).

The shift mode's gap
--------------------

Release 1.3's flow read the shift mode's worst path, the reset's bound to a
gate copy's enable, 0.18 to 0.29 ns better than sign-off did. On run 53 the
ECO's timing gave 2.600 ns and sign-off 2.423 ns. With sign-off's own
extraction read into the flow's timing, the flow gives 2.420 ns, and the
timing settings of the two differ by at most 3 ps on that path. The gap is
the router's extraction, whose coupling capacitance totals 237 pF against
268 pF in sign-off's. The flow keeps its margin of 2.1 ns over the bound;
the flow set-up notes state the figure.
