Outline after the RTL changes
=============================

Runs 11 and 12 took the RTL with the masks in the channels, word writes
into the pattern buffer and the registered mask read-back (commit 7d5f42d)
through the whole flow. They decided the outline that is signed off.

Run 11
------

With the read-back registered, the floorplan's count of nets from the west
strip to the named east units fell from 1,296 to 386, so every passage was
sized for 77 through nets and the die came out at 2069.5 x 2102.6 um. The
global route failed:

.. code-block:: text

   [WARNING GRT-1285] 1829 nets must cross the edge of the area from (552.0, 462.3)
   to (1980.3, 1621.5) um, but at these settings the router counts 1392 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

A count of the nets by region showed the cause. Synthesis moves much of the
channels' XOR logic (1,001 xor2, 639 nand2b and 395 xnor2 cells) to the top
level under plain names, so the script, which looked for the channel units by
name, did not see 348 nets from the west units to that logic, nor 214 to
the channels themselves through top-level cells.

Run 12
------

The floorplan now counts every net from a west unit to any cell outside the
west units, 846 nets or 169 a passage. The die is 2163.4 x 2235.8 um
(aspect 1.033), with row channels of 139.5 um, north and south strips of
63.9 um, an east strip and column gap of 94.4 um and 86.5 um east of the
fail macro. It routed globally with every global cell keeping free tracks
and detailed routing ended with no violations.

.. table:: Before and after

   ================================= =================== =================== ===================
   figure                            run 10              run 11              run 12
   ================================= =================== =================== ===================
   RTL                               masks in decoder    registered read     registered read
   crossing nets counted             1,296 (named only)  386 (named only)    846 (all cells)
   die                               2283 x 2456 um      2070 x 2103 um      2163 x 2236 um
   die area                          5.61 mm2            4.35 mm2            4.84 mm2
   global route                      routed              failed              routed
   setup, placed (ideal clocks)      +2.344 ns           n/a                 +1.088 ns
   setup, clock tree                 +2.757 ns           n/a                 +2.579 ns
   setup, global route (estimate)    +1.378 ns           n/a                 +0.157 ns
   setup, routed (extracted)         +1.767 ns           n/a                 +1.196 ns
   fast hold, routed (extracted)     +0.068 ns           n/a                 +0.062 ns
   router violations                 0                   n/a                 0
   ================================= =================== =================== ===================

What the own checks found
-------------------------

On run 12 the scan shift simulation passed on all 16 chains (576 and 577
flip-flops on ``clk_core``, and the ``clk_link`` chain), the four-state reset
check passed on the RTL and the routed netlist, and both failed as they
should on their bad inputs. Two checks failed:

.. code-block:: text

   stage      WNS ns  margin ns     next  loss ns  covered
   cts        +2.579       0.60      grt   +2.422  NO
   within 10%: 2198 of 4738 (46.4%), required 90%: FAIL
   slow-corner WNS: global route +0.053 ns (estimated), final +1.192 ns (extracted),
   difference -1.139 ns, limit 0.30 ns: FAIL

Both come from the estimate at global route, which is far more pessimistic
than extraction. The global route of this outline still has 34,013 tracks
over the adjusted capacity, and its detours in the row channels lengthen the
estimated nets (``_04530_`` is estimated at 399 fF and extracted at 73 fF).
Detailed routing finds shorter paths, so the loss from clock tree to global
route (2.4 ns) is mostly given back after routing. A per-layer capacitance
correction, fitted on run 10, moved the share of nets within 10% only from
49.5% to 51.5%, because the coupling between neighbours spreads the
extracted capacitance from 0.142 to 0.232 fF/um at one length. Both misses
are listed as open with these figures.
