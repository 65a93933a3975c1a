Sign-off of run 56
==================

Run 56 is a clean clone of commit a172f41, release 1.4, built from an empty
folder with ``make signoff SIGNOFF_FLAGS=--record`` (15:41 to 16:45). Make
rebuilt every stage from synthesis to GDS, and the layout came out equal to
run 54's (MD5 of ``eco.def`` ``39840fdf9eef...``, sha256
``7e320cde4616...``). The whole sign-off run judged it
with ``--record``, and the record it wrote equals the committed one, so
``runs/signoff.csv`` did not change in the clone. The project's own checks
followed in the same make call.

.. code-block:: text

   PASS  lock, size, design, structure, bench, rebuilt, crossings, placement,
         grid, antenna, parasitics, electrical, corners, slack, macros,
         coverage, gatesim, mutants, power, equiv, routing, exceptions,
         clocks, constrained, sdc, ir, rtl
   PASS  lvs          11 of 11 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 2148 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   SIGNOFF OPEN sibuyan_scb (not signed off): 29 passed; open: goals;
   not applicable: frozen, levels, faults, record

Every check passed and the die-area goal is the one open item, as in run
54, and every figure of the sign-off run equals run 54's: setup +2.010 ns
(func) and +2.344 ns (shift) at ss, hold +0.049 ns at ff, 442,636 um2 of
cells, 36,473 cells, 105.32 mW (clock 10.30 mW), ``clk_core`` insertion
3.550 ns, skew 0.360 ns, port-register spread 0.178 ns, clock slew 140.5
ps, IR drop 0.17%. The worst path of each mode and corner is in
``signoff_8_paths.txt``.

The project's own checks on the same layout:

.. code-block:: text

   check-floorplan  PASS (utilization 21.4%, a listed miss; 62 spare
                    flip-flops outside the chains)
   spare-check      PASS placed and routed (190.3 and 199.5 um, 1.784%)
   equiv            EQUIVALENT (the stitched netlist)
   equiv-final      EQUIVALENT (the routed netlist, from a reset)
   scan-sim         16 passed, 0 failed
   xprop-sim        6 passed, 0 failed (RTL), 6 passed, 0 failed (routed)
   idle-power       5.2%, limit 15%: PASS
   rc-correlation   FAIL: 76.9% and 76.7% within 10% (90% required), a listed
                    miss; WNS -0.130 ns apart, limit 0.30 ns: PASS
   stage-margins    PASS (losses -1.618, +0.496, -0.129 ns)
   antenna-check    0 nets break the antenna rules
   hold-classes     971 hold cells; 896 chain inputs, 863 with one, 33 with
                    none (0.96 an input)
   clock-levels     register arrival at ss 3.294 to 3.612 ns, mean 3.465 ns
   hold-need        mean need 0.117 ns, largest 0.176 ns

Make ended with status 2 because the estimate correlation's capacitance
part failed, as it has since run 33; it is listed in ``signoff/pending``
with its figure.
