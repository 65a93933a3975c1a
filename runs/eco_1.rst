ECO attempts on the antenna and slew misses
===========================================

Three ECO variants were tried on a copy of run 12's routed database after
its whole sign-off run (``signoff_2.rst``), and judged by the sign-off
command's antenna, electrical, slack and clocks checks alone. None fixed
both misses, so the committed ECO stage is still the one of run 12, which
``make`` rebuilds, and the misses stay listed as open.

.. table:: ECO variants (run 13)

   ======================================= =============== ===================== ==================
   variant                                 antenna nets    slew / cap pins (ss)  setup, hold (flow)
   ======================================= =============== ===================== ==================
   run 12 as signed                        3               6 / 3                 +1.192, +0.068
   buffer each shared SRAM input, as       3               not run               +1.190, +0.068
   found pin by pin (78 buffers), and a
   second repair round on extracted wires
   the same with the shared inputs         2               7 / 3                 +1.192, +0.068
   found first (153 buffers)
   a second round with                     not run         221 in the flow       -5.085, +0.067
   ``repair_design -max_wire_length 500``
   a buffer at every SRAM input (511)      not run         not run               legalization failed
   ======================================= =============== ===================== ==================

What we learned
---------------

Buffering the first pin of a shared net takes it off that net, so the net's
last macro pin no longer counts as shared, which is why the first variant
changed nothing. Finding the pins first buffered 153 and removed
``net2042``. The two that remain (``net1106`` at macro 7 ``din0[12]`` and
``net6960`` at macro 7 ``addr1[8]``) are not shared any more: each is a
buffer driving one macro pin over a long met4 run, with the side-area ratio
at 2563 against 400. A buffer at every SRAM input would answer them, but
legalizing 511 new cells beside the macros with the rest locked failed
(``DPL-0033``, 47 cells off their sites), so those buffers need room kept
beside the macro pins before detailed placement, or a legalization that may
move neighbours.

The slew and capacitance misses sit on one chain of two-pin nets from
``_07972_`` to ``_08005_`` with antenna buffers and diodes on it. The
repair after rerouting did not change them, and splitting every wire over
500 um inserted 3,116 cells and broke setup by 5 ns, so it was dropped at
once. The next step is to find where that chain runs and why the global
route took it past the macros, rather than to buffer it blindly.
