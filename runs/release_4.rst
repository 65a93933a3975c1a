Release 1.3
===========

Release 1.3 (commit 47607ac) recovers power and area on release 1.2's
design, with the RTL, the constraints, the floorplan and the limits
unchanged (``power_1.rst``). Its layout was built in the working build
folder as run 52, and the release commit carries that run's views and
power feed points.

A clean clone of the release with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (run 53). Make rebuilt every stage from synthesis
to GDS and the hand-off views, the layout came out equal to run 52's, and
the whole sign-off run ended SIGNOFF OPEN with the die-area goal as its only
open item (``signoff_7.rst``, where the project's own checks on the same
layout are listed too).

The sign-off command was then run again on the same build folder with the
release bars (``signoff run signoff/sibuyan_scb.toml -D build=build
--release --out build/signoff_release``, 35 minutes):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 154 s
   PASS  electrical   19 of 19 items passed, 216 s
   PASS  slack        45 of 45 items passed, 223 s
   PASS  lvs          11 of 11 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 1905 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.5615e+06 (at most 3.47e+06) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sibuyan_scb (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

Under the release bars an open item fails, so the die-area goal makes the
release verdict SIGNOFF FAIL. Every other check passed, and the record
check found the figures of run 53's record run within its bounds. The
clone's pending list is the release commit's, so its reason for the
die-area goal still names runs 21, 24 and 33; the list was brought up to
date after the release.

Two later commits change no layout. Commit 2dc83e7 has the estimate
correlation read the routed database's extraction before the ECO, and
commit f88e6e6 holds the records. ``.ci/run`` passed with an empty home
folder on a clean clone of f88e6e6.
