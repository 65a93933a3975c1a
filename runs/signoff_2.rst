Whole sign-off run on run 12
============================

The second whole run of the sign-off command judged run 12 (commit 2e9a280,
RTL frozen at 7d5f42d, die 2163.4 x 2235.8 um) with ``--record``, which
wrote ``runs/signoff.csv``. The worst path of each mode, corner and check is
in ``signoff_2_paths.txt``. It took 47 minutes and ended SIGNOFF FAIL on two
checks. Every other check passed, including the two that failed on the first
run (gatesim on the synthesized and final netlists, and rtl).

.. code-block:: text

   FAIL  antenna      0 of 1   3 nets break an antenna rule: net1106 on met4 at
                               u_pattern_buffer.g_macro[7].u_sram.u_macro/din0[12] (ratio 2563.20, at most 400.00),
                               net2042 ... g_macro[6] ... addr1[7] (ratio 4781.60), net6960 ... g_macro[7] ... addr1[8]
   FAIL  electrical   15 of 19 slew: 6 pins over; worst antbuf24602/A 2.214 ns (at most 1.5)
                               capacitance: 3 pins over; worst _07972_/X 443.9 fF (at most 333.3)

.. table:: Main figures of the run

   ============================== ============================
   figure                         value
   ============================== ============================
   setup slack, ss, func          +1.352 ns
   hold slack, ff                 +0.053 ns
   setup slack, ss, shift         +2.687 ns
   chain-port registers           0.290 ns from the mean
   clock slew at typical          132 ps
   clock latency, ss              5.66 ns
   power (workload)               105.3 mW, 79.6 mW of it macros
   static IR drop                 0.22% (3.9 mV)
   DRC markers                    0
   LVS                            pass (11 of 11)
   router violations              0
   cells in the final netlist     43,492
   coverage                       99.7% lines, 99.3% branches
   mutants                        29 of 30, 19 of 20
   ============================== ============================

Cause
-----

Antenna: the three nets join SRAM inputs of two or more macros (a row
word's data bit goes to two macros, the read address to all eight). The
router runs them on long met4 segments between the macros. The flow's own
antenna check and repair put a diode at one pin, and the flow's checker
takes the net as protected, while the sign-off check counts each macro pin
against its own segment. This is the failure that the notes on the SRAM
views warn of, where one diode a pin was not enough.

Electrical: the six slew and three capacitance misses lie on a chain of
two-pin nets between ``_07972_`` (an or3_4) and ``_08005_``, whose wires run
past a macro with antenna buffers and diodes on them. The ECO's repair ran on
estimates after the first reroute and left them.

Fix
---

The ECO stage now puts a buffer right at every SRAM input that shares its
net with another macro (78 in run 13), so each pin gets a short net of its
own, and runs a second repair round on the rerouted, extracted wires.
``runs/eco_1.rst`` gives what that changed.
