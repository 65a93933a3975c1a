First whole sign-off run
========================

The first whole run of the sign-off command judged run 10's routed database
(die 2283 x 2456 um), whose netlist had been synthesized before the masks
moved into the channels, against the RTL of that time (between commits
b52ff75 and 7d5f42d). It took 56 minutes and ended SIGNOFF FAIL on three
checks, all of which the next run answers.

.. code-block:: text

   FAIL  gatesim      22 of 24   synth/test=burst_reset, final/test=burst_reset:
                                 ch10_si changed between shifts
   FAIL  rtl          4 of 6     4318 of 7728 registers' next states differ from the RTL
   ERROR record       0 of 1     runs/signoff.csv has no row for sibuyan_scb

Every other check passed: the testbench, coverage (99.7% of lines, 99.3% of
branches), mutants (29 of 30 and 19 of 20), equivalence with the synthesized
netlist, structure, crossings, placement, macros, grid, routing, antenna,
power (109.0 mW, of which 79.5 mW is the macros' stated power), static IR
drop (0.23%), DRC (no marker), LVS, and timing in both modes at all three
corners (setup +1.464 ns at ss, hold +0.041 ns at ff, chain-port registers
0.286 ns from the mean, clock slew 126 ps).

Cause
-----

Both failures come from the layout being older than the RTL. The netlist of
run 10 lacked the shift-in gate fix of commit b52ff75, so a shift token
dropped by a link-reset flush still stepped the ring, which the
``burst_reset`` run catches at the ports. The rtl check compared that
netlist with the newer RTL, in which the masks had moved. The record check
needs a run with ``--record``, which the next whole run made.
