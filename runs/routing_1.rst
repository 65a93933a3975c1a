First global routes and the outline
===================================

Run 4 took the run-3 placement (die 1991 x 1999 um) through the clock tree
and into global routing, which could not route it. Runs 5 and 6 reworked the
floorplan until it routed, and runs 7 to 10 took that floorplan to a routed,
filled database and a GDS.

Cause
-----

The clock tree of run 4 was sound (clk_core latency 4.73 to 4.96 ns at the
slow corner, slack +2.748 ns, fast hold +0.080 ns). The global route was not.
With the usual layer adjustments 171,510 tracks were over capacity, and even
with none a third of the die was over, with 1094% at the north-west corner
of macro 0. The router's own count showed the cause:

.. code-block:: text

   1762 nets must cross the edge of the area from (0.0, 358.8) to (690.0, 1999.2) um ... 600 tracks

The channels had been sized for the nets at the facing macro edges (200 at
each mouth). But 1,431 nets join the west strip (link, decoder, engine, fail
logger) to the channels, the row logic and the pattern macros, and they can
cross the macro columns only through the north and south strips and the
three row channels, 310 um with 820 usable horizontal tracks. Another 406 go
down past the fail macro, whose 20 um halos held 80 vertical tracks.

Fix
---

Run 5 gave each row channel and each north and south strip a fifth of the
through nets on top of its own. That moved the overflow to the vertical
passages (1,147 nets across macro rows 1 and 2 against 706 tracks), so run 6
also sized the gap between the macro columns and the east strip for half of
the busiest channel's nets (124.3 um). The die grew to 2283 x 2456 um
(aspect 1.076) and routed: 29,490 tracks over the adjusted capacity but every
global cell with free tracks, then 0 violations after detailed routing.

.. table:: Before and after

   ==================== ====================== ======================
   figure               run 4                  run 6
   ==================== ====================== ======================
   die                  1991 x 1999 um         2283 x 2456 um
   global route         not routable           routed
   detailed route       not run                0 violations
   setup slack, routed  n/a                    +1.581 ns (extracted)
   fast hold, routed    n/a                    +0.063 ns (extracted)
   utilization          28.9%                  14.5%
   ==================== ====================== ======================

We then looked at what those nets were. Most of them were the 896 static
mask bits, held in the decoder and wired to every channel, and the 256-bit
row write bus. Both were moved (masks into their channels, rows written a
link word at a time), which left 1,296 such nets, because flat synthesis
merged each channel's read-back select into the decoder's read multiplexer,
so 948 nets still ran from the decoder to the channels. A registered
read-back word in each channel and one register per edge follow as the next
change. The outline is computed from these counts by the floorplan script,
so it shrinks with them.

Runs 7 to 10
------------

Run 7 put a buffer on every port whose net met logic, after the sign-off
electrical check failed on 8 ports (a remapped gate on ``link_in_data[63]``
and gates beside the ``link_out_data`` registers). Run 8 rebuilt the tree with
no skew allowance on the upper levels and delayed the early leaf gates, after
the chain-port registers came out +0.30 to +0.32 ns from the mean on
extraction (channels 3 and 4 late, 0, 1 and 8 early). They ended at +0.27 ns
slow and +0.09 ns fast, inside the 0.3 ns of the clocks check. Run 10 moved
each SRAM clock pin to its own stronger leaf after 153 ps of clock slew at
macro 7 at the typical corner.

The timing check of the sign-off command (slack, electrical and clocks) then
passed on run 9, with setup +1.051 ns and hold +0.061 ns. DRC, LVS and the
rest of sign-off were not run on these databases.
