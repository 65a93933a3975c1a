Sign-off of run 53
==================

Run 53 is a clean clone of commit 47607ac built from an empty folder with
``make signoff SIGNOFF_FLAGS=--record``. Make rebuilt every stage, and the
layout came out equal to run 52's in the working build folder (the same DEF
hash, ``1d6f28e4...``), whose views the commit carries. The whole sign-off
run judged it with ``--record`` and wrote ``runs/signoff.csv``, and the
project's own checks followed in the same make call.

.. code-block:: text

   PASS  lock, size, design, structure, bench, rebuilt, placement, crossings,
         grid, antenna, parasitics, electrical, corners, coverage, slack,
         macros, gatesim, mutants, power, equiv, routing, exceptions, clocks,
         constrained, sdc, ir, rtl
   PASS  lvs          11 of 11 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1981 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   SIGNOFF OPEN sibuyan_scb (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

As in run 33, every check passed and the die-area goal is the one open
item. The worst path of each mode and corner is in
``signoff_7_paths.txt``. The worst functional path at the slow corner is
now a decoder register to register path (``u_decoder.size_step[1]`` to
``rows_high[15]``, +2.192 ns), after the ECO's recovery had taken the
flow's WNS to +1.820 ns, and the worst shift path is the reset's bound to a gate copy's enable
(+2.423 ns).

The project's own checks on the same layout: the floorplan check (21.0%,
a listed miss), equivalence of the placed netlist and of the routed one
(from a reset, with the clock tree's gate copies), scan shift through all 16
chains, the four-state reset check on the RTL and the routed netlist, idle
power (5.2%), the antenna check and the stage margin check passed. The
estimate correlation failed, then still against the extraction after the
ECO: capacitance 72.9% and 73.4% within 10%, and WNS 0.583 ns apart,
because the recovery spends setup slack after routing. Against the routed
database's own extraction, which the check reads since commit 2dc83e7, it
gives 73.5% at both corners (a listed miss, below run 33's 76.8% and 77.1%)
and 0.204 ns (pass).

.. code-block:: text

   make stage-margins, run 53
   stage      WNS ns  margin ns     next  loss ns  covered
   placed     +2.749       1.00      cts   -0.091  yes
   cts        +2.840       0.60      grt   +0.437  yes
   grt        +2.403       0.30   routed   -0.204  yes
   routed     +2.607          -      eco   +0.787  -
   eco        +1.820          -        -        -  -
   stage-margins: PASS

   make hold-classes, run 53
        966  all
   chain inputs 896, hold buffers on their paths 844 (0.94 an input);
   inputs with 0, 1, 2 and 3 or more: 52, 844, 0, 0

.. table:: Run 33 and run 53 at sign-off

   =============================== ============ ============
   figure                          run 33       run 53
   =============================== ============ ============
   setup, func, ss                 +3.038 ns    +2.192 ns
   setup, shift, ss                +2.897 ns    +2.423 ns
   hold, ff                        +0.050 ns    +0.053 ns
   clock latency                   3.649 ns     3.587 ns
   clock skew                      0.396 ns     0.352 ns
   port-register spread            0.180 ns     0.169 ns
   clock slew                      123 ps       136 ps
   IR drop                         0.17%        0.17%
   power                           106.8 mW     105.3 mW
   clock power                     11.77 mW     10.30 mW
   cells in the final netlist      37,806       35,318
   cell area                       451,228 um2  434,429 um2
   wire length                     3.16 m       3.21 m
   die                             4.56 mm2     4.56 mm2
   =============================== ============ ============
