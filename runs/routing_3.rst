Global-route detours at the row channels' mouths (runs 88 to 96)
=================================================================

Run 84 missed two of the project's own figures that every layout before it
had met. Its global route read a WNS of +1.407 ns where the routed
extraction read +2.031 ns, 0.625 ns apart against the 0.3 ns that the
estimate correlation allows, and the clock tree stage's 0.6 ns margin did
not cover the 1.356 ns that the global route stage lost. Runs 88 to 95 found
the cause and laid the sources out again.

The cause
---------

The worst path at run 84's global route was an SRAM read, ``g_macro[2]`` to
``u_row_dist.row_field[83]``. The global route sent its net 2,263 um round
the west column, out through the west strip and back through the next
channel, where the detailed route took it in 520 um. Listed against the
routed layout (``make route-detours``), 43 nets of run 84 had guides over
the global route stage's detour limit (1.5 times the pins' half perimeter
plus 200 um), and the detailed route took 7 of them within 1.3 times the
half perimeter plus 100 um. Six of the seven had pins by the west row 1
channel and the spine.

The congestion report of run 84's first full global route put 10,832 of
its 21,257 overflowing tracks in the six row channels, 3,714 of them in the
west row 0 channel and 2,686 in the west row 1 channel. The cells there
were the link FIFOs: 398 of ``u_link_rx`` (38% of the west row 0
channel's area, with part of the decoder) and 436 of ``u_link_tx`` in the
west row 1 channel, pulled between their ports on the west edge and the
spine. The west half of the east channels held the row registers, some
channel logic and part of the fail logger (12.1% of the east row 1
channel). The floorplan sizes each row channel for the nets that run along
it, the macro edges' nets and a passage share; it counts the link FIFOs in
the west strip, and the soft blockages of the time covered only the east
half of the east column's channels.

The changes
-----------

* Soft blockages cover every row channel over its whole length in both
  columns (``flow/floorplan.tcl``). Repair buffers may still stand there.
  In run 94 the link FIFOs stand in the spine, the east channels' logic
  in the east strip, and of the 535 row-pipeline cells 236 in the spine,
  147 and 145 in the north and south strips, 4 in the east strip and 3 in
  the channels (162 in the channels in run 84).
* With the row registers beneath the fail macro, the first spine tap, which
  stood over the fail macro and was legalized to its north edge, was the
  nearest tap of seven of them. Their gate copies clocked them round the
  macro, 0.4 ns after the mean (run 89). The spine's four taps now stand
  over the part of the spine above the fail macro, split between the
  spine's two branches by that part's middle (``flow/clock_tree.tcl``).
* After each full global route, every clock branch and signal net over the
  detour limit is routed again in an incremental pass, together with the
  signal nets whose guides cross its pins' box; the signal nets get a
  length bound that the router takes first (``flow/grt.tcl``). The stage
  lists the nets still over the limit in ``grt_detours.txt``.

.. table:: Trials in the working folder and the present layout

   ===== ========================================= ========= ======= ======= ======= ======= ======== ========= ==========
   run   change                                    overflow  placed  tree    global  routed  detours  skew,     setup,
                                                   (tracks)  WNS     WNS     route   WNS     over,    port      hold at
                                                                             WNS             straight spread    sign-off
   ===== ========================================= ========= ======= ======= ======= ======= ======== ========= ==========
   84    record of the previous sources            21,257    +2.189  +2.762  +1.406  +2.031  43, 7    0.354,    +1.935,
                                                                                                      0.136     +0.060
   88    west row channels blocked                 12,868    +2.618  +3.004  +2.323  +2.509  22, 3 *  n/a       n/a
   89    all row channels blocked                  11,719    +3.318  +2.922  +2.492  +2.553  15, 5    0.771,    +1.818,
                                                                                                      0.169     +0.062
   90    run 89, length bound alone                n/a       +3.318  +2.922  n/a     n/a     10 of 10 n/a       n/a
                                                                                             left
   91    run 89, spine taps above the fail macro   10,239    +3.318  +2.960  +2.468  +2.538  11, 3    0.373,    +1.785,
                                                                                                      0.178     +0.065
   92    run 91, detoured nets routed again        10,239    +3.318  +2.960  +2.570  +2.461  4, 1     n/a       n/a
   93    run 92, three such passes                 10,239    +3.318  +2.960  n/a     n/a     3 left   n/a       n/a
   94    the present sources (working folder)      10,239    +3.318  +2.960  +2.570  +2.461  4, 1     0.386,    +2.005,
                                                                                                      0.161     +0.031
   ===== ========================================= ========= ======= ======= ======= ======= ======== ========= ==========

Overflow is what the global route stage's first full route left over the
adjusted capacity (its congestion report). The WNS columns are the flow's
slow-corner figures at each stage (``reports/*_timing.txt``): placement
estimates, the tree stage's estimates, the global route stage's corrected
estimate and the routed extraction before the ECO. Detours are the nets over
the detour limit in the global route, and how many of them the detailed
route takes straight (``make route-detours``). The figure marked * was
counted by the same rule with a script of the working folder before the
listing existed, with every clock net in place of the branches alone; run
88's layout was not kept. Run 90 gave the ten detoured signal nets of its
final route a length bound and routed them again alone, and all ten stayed
over the limit, so the pass takes the nets across each one's path with it.
Run 93 repeated the pass after the final route three times; the same three
nets stayed over. Skew, chain-port register spread, setup (the worse of
``func`` and ``shift``) and hold are the sign-off command's timing and clock
checks (``--only timing``) at ss and ff.

* Run 88 cleared the west channels (2.7%, 1.6% and 2.0% of their area in
  cells, spares and pin drivers included), and the global route's WNS rose
  to +2.323 ns. The east channels still held 4,944 overflowing tracks, 3
  nets went round their mouths while the detailed route took them straight,
  and the tree stage lost 0.681 ns at global route against its 0.6 ns
  margin.
* Run 89 cleared all six channels (740 overflowing tracks left in them) and
  met both margins and the correlation's WNS (global route +2.492 ns,
  routed +2.553 ns), but its skew was 0.771 ns, for the spine tap above.
* Run 91 moved the spine taps: skew 0.373 ns, spread 0.178 ns, workload cell
  power 26.969 mW with 10.342 mW of clock, idle 5.6% (``make idle-power``).
  Three nets in the east strip still went round through the channels and
  the spine while the detailed route took them straight.
* Run 92 routed such nets again with the nets across their path. One net
  is left that the global route sends round (``net1926``, 1,925 um of
  guides, routed in 1,006 um, from a repeater in the east row 1 channel to
  the next in the east strip), and three more whose routed wires are long
  too. The strips are the crowded places now: of the 10,239 tracks that
  run 94's first route leaves over, the six channels hold 501, the east
  strip 5,325 (vertical) and the south strip 3,225.

Run 94 is the committed flow in the working folder. After the helpers
moved to ``flow/checks.tcl`` it was built again from the floorplan, and its
routed DEF, its signed-off DEF after the ECO and its guides came out byte
for byte the same (MD5 2fe18c5c... for the signed-off DEF). Its own checks there: estimate correlation
WNS +2.519 against +2.462 ns (0.058 ns apart, pass), capacitance 78.7% and
79.0% of 4,135 nets within 10% (90% required, fail as before), stage
margins pass (losses +0.358, +0.390 and +0.109 ns against 1.0, 0.6 and
0.3 ns), spare rule 180.6 um and 1.957% of the cell area, no antenna
violation, utilization 21.6%. Workload cell power 26.986 mW with
10.351 mW of clock, idle 5.6%.

Run 95
------

A clean clone of commit 8a177c5 ran ``make signoff SIGNOFF_FLAGS=--record``
in 32 min 33 s. Its signed-off DEF equals run 94's (MD5 2fe18c5c...), and its
views equal the committed ones (7 of 7).

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN sibuyan_scb (not signed off): 30 passed; open: goals
   port_skew/func/ss_100C_1v60/clk_core 0.16123 ns (at most 0.5),
     g_channel[0].u_channel.scan_in[4]$_DFF_PP0_/CLK at 3.53, mean 3.368
   ir drop/VDD 0.17394 % (at most 3), 3.13 mV at clock_branch_east_strip_south

Setup is +2.005 ns in ``func`` and +2.063 ns in ``shift``, hold +0.031 ns
at ff in both modes, clock skew 0.386 ns, insertion 3.368 ns, and the die
2148.20 x 2121.60 um (4,557,621 um2, the open goal). The sign-off power is
104.23 mW with 9.44 mW of clock. The project's own checks that ``make
signoff`` ran after it all passed but the estimate correlation's
capacitance part: equivalence of the three netlists, scan (16 chains),
four-state, idle power (26.986 mW of cells in the workload, 10.351 mW of
clock, idle 5.6%), the estimate correlation's WNS part (+2.519 against
+2.462 ns), the stage margins, antennas, the spare rule (180.6 um, 1.96%)
and the floorplan check (utilization 21.6%, a listed miss). The hold and
clock-level reports were written.

Run 96 is CI on a clean clone of the same commit with an empty home
folder: it passed in 6 min 37 s, with the function checks of both grades
(coverage 99.7% of lines and 99.3% of branches, mutants 29 of 30 and 19 of
20 at each grade, stream figures 7.0 and 8.667 clocks a shift).
Run 97 is CI on commit 629f1fd, which adds this record and the
documents: it passed in 6 min 43 s.

Left open or unchecked
----------------------

* One net (``net1926``) is still sent round by the global route while the
  detailed route takes it straight, into the east strip, whose vertical
  tracks the first global route overfills by 5,325 at the adjusted
  capacity (run 94). Neither the strip's width nor the adjustments were
  changed.
* Hold at ff is +0.031 ns, against +0.060 ns in run 84 and +0.065 ns in run
  91, in both modes on the same path as in run 91: ``g_channel[4]``'s
  ``shift_expected[3]``, clocked by the spine's copy of its shift-in gate,
  to ``expected[3]``, clocked at a north strip tap 0.218 ns later.
* The capacitance correlation stays under 90% (78.7% and 79.0% in runs 94
  and 95).
* The functional models now differ from the shift models in
  ``link_out_ready``'s setup arcs (up to 0.163 ns) and in ``clk_core``'s
  minimum period at tt (0.084 ns); the cause was not examined (the
  integration notes, Hand-off views).
* The metal-only change stage has not been run on run 95's layout.
* The link FIFOs now stand in the spine; the link port budgets pass at
  sign-off, but the placement of the FIFOs was not chosen, only left to
  the placer.
* The spare plan is still run 75's; the spare rule passes on the present
  layout.
